# Extraction in a session of its own

# Extract a routed database in a child session. Extraction rewrites the wire of every net in the database
# it runs in, and saved after it, a database gave the DEF writer segments a few nanometres long, which the
# GDS stream dropped on 22 nets.
proc extract_routed {db spef} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
}
