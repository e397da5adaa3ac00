read_db $build_dir/spacing.odb

set final $build_dir/final
file mkdir $final
write_def $final/$design_top.def
write_verilog $final/$design_top.v
