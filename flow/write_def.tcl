# One stage's database as DEF, for the picture and the sign-off's early check
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
