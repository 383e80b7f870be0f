# DEF of a database for KLayout: KSD_DEF_DB -> the same name with .def
read_db $::env(KSD_DEF_DB)
write_def [file rootname $::env(KSD_DEF_DB)].def
