# A stage's database as DEF, for the project's checks and for sign-off's early run
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
