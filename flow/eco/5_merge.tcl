source flow/eco/eco.tcl

# The database is the base's own, and only the partitions' GDS is new.
merge_gds $base_dir/7_final.def $eco_dir/5_final.gds
