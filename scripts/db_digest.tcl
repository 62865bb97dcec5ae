# Stage database digest

read_db $::env(DIGEST_DB)
set work $::env(DIGEST_WORK)
file mkdir $work

# Write the placement, the wires and the kept global routes
write_def $work/digest.def
set guides $work/digest.guide
if { [grt::have_routes] } {
  write_guides $guides
} else {
  close [open $guides w]
}

# Hash each section, so that two builds show where they part
exec python3 $::env(PROJECT_ROOT)/scripts/db_digest.py $work/digest.def $guides >@ stdout
