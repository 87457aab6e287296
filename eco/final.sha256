fcbe08153ed3e9113c607ee61a20ebca525d8acad8aea916d23ffb4ea2f97a8e  build/dof_engine/final.def
