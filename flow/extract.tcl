source [file join [file dirname [info script]] corners.tcl]
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb

# A session that extracts never writes the database, because extraction
# drops the detailed router's patches from the wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
