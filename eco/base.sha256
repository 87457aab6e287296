6076333ccaccb3027060ebdf36658d7214f1e2ac67d6d956e031156468b6b000  build/dof_engine/final.def
