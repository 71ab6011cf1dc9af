# Runs one edit script (DB_EDIT_TCL) on a database (DB_EDIT_IN) and writes the result (DB_EDIT_OUT).
read_db $::env(DB_EDIT_IN)
source $::env(DB_EDIT_TCL)
write_db $::env(DB_EDIT_OUT)
