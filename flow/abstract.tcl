source flow/settings.tcl

read_db $build_dir/final/$design.odb
write_abstract_lef -bloat_occupied_layers $build_dir/final/$design.lef
