source flow/settings.tcl
read_libraries ss
set layout $::env(EXTRACT)
read_db $build_dir/$layout.odb

# Extraction drops the router's patch wires from the open database, so it
# runs in a session of its own and the database is not written.
extract_layout $build_dir/$layout.spef
