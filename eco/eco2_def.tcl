# DEF of a database (openroad; TXE_ODB names it, TXE_DEF the DEF to write)
read_db $::env(TXE_ODB)
write_def $::env(TXE_DEF)
