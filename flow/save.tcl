# database and DEF of the stage just run
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog $::build/$name.v
}
