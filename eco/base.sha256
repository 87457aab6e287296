4eacccb508494ad536d233b8c49bdc56355ac9e4953be567c7f89d15cc1dfb03  build/dof_engine_base/src/rtl/ahb_regs.sv
6be06e0545495837b023a8ee5ae3ffd23bd15341e3673e8ca47b719c5c28c610  build/dof_engine_base/src/rtl/cfg_receiver.sv
883642534cf9e702d788cf66b6544c4e0301b32ea6a695f7d861dd75de3c9d59  build/dof_engine_base/src/rtl/clock_gate.sv
ed007bfa63f90d664fd8f156ea9a70e3a70239e730c32de9d882ed1e41d82336  build/dof_engine_base/src/rtl/dof_engine.sv
02efb4515a22e2286211398b811857d6509f8828e563f77b15d9166ff07599e3  build/dof_engine_base/src/rtl/dof_stripe.sv
2ba52f6f9e2ca53d2159d82dd5684a03331939bcaee388c30f8e28677e01d86d  build/dof_engine_base/src/rtl/frame_order.sv
3a21dc1df8c3ad12e63dd93192dcd8145ae38f698d06326fe49e4cf5b9d3ff31  build/dof_engine_base/src/rtl/gather_array.sv
b67986ca1aaddd0e8e961ca98184202d95ec368bf367d2520175ef3283ac0373  build/dof_engine_base/src/rtl/gather_lane.sv
68932d1b339a80f0719a7297086a148a86d7230cbd471a0b79a7f18f1e97abe8  build/dof_engine_base/src/rtl/issue_table.sv
2ddb2b16035b6cf627d6383447edabcbd02d51bd7fcd40d16277d2b5349be898  build/dof_engine_base/src/rtl/line_writer.sv
bc89035c3fe0449099e6164dcbb5d9ae07efc3f808f730e4827e623a701d6431  build/dof_engine_base/src/rtl/merge_stage.sv
49d84586db04eb7d9b78238560b7f68f8c257f997189384467db6df45cd99eb7  build/dof_engine_base/src/rtl/normalizer.sv
7dbe90824058292bee343799f43609c77fb16cb95af7d67ed729e5d275f0f2c8  build/dof_engine_base/src/rtl/out_fifo.sv
7a68fc8edb4631fb6f0a323c643ac009cd2b63ae826c3f76c9b551d9b5fedd0f  build/dof_engine_base/src/rtl/port_fifo.sv
06f37a4a8c64e8ce42fe07b415027cec332ba17907fdc68ddee3ab9125765726  build/dof_engine_base/src/rtl/reciprocal.sv
70ac79c1b7a76539c533432064847087e80850d3b025cb17da9f54ca0fd69d46  build/dof_engine_base/src/rtl/reset_sync.sv
10903acb193ddebaab08e128907668aaa150002ce906414f1b18bf15dbb11517  build/dof_engine_base/src/rtl/row_banks.sv
e29f244854e6521c3b985db97b89c0e9783ef89b789a39373b08532a80a06c05  build/dof_engine_base/src/rtl/scheduler.sv
014fc9076f555a797e9190e02c17af5068ec2f95ecb141c61f5e7f4d90d4b4d1  build/dof_engine_base/src/rtl/skid_buffer.sv
87e9f77c20926a732df8c1d2be8a0fcee8d2f9b1eac553c3dec8e566f287eb00  build/dof_engine_base/src/rtl/spine_slice.sv
ba2a63fb9c1909e2200f239caa602d868aa53f094d10e382c3f98cb506742914  build/dof_engine_base/src/rtl/splitter.sv
d643a715da658c97301f1d9fe6a9f143ff4532eb4f8e2c4b1d78ddc6d6f00c6f  build/dof_engine_base/src/rtl/sram_256x128.sv
e51b69bd564f1441c863fc8277f0ba2b3e0cb0b90b754617aa5a66a180417c34  build/dof_engine_base/src/rtl/sram_256x32.sv
57f3117b0a7b6cbc9dfeadc79625e3d44e943155d350c9cbe92e3f824290a875  build/dof_engine_base/src/rtl/sync_2ff.sv
6076333ccaccb3027060ebdf36658d7214f1e2ac67d6d956e031156468b6b000  build/dof_engine_base/final.def
