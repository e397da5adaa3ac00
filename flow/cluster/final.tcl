read_db $build_dir/eco.odb

set final $build_dir/final
file mkdir $final
write_def $final/$design_top.def
write_verilog $final/$design_top.v
