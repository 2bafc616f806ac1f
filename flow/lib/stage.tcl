# STAGE FRAME
# make exports the level, its build folder, the netlist and the constraints. A stage starts from
# the netlist or from the database of the stage before, and saves a database, a DEF and a netlist.

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/constraints.tcl

set level   $::env(FLOW_LEVEL)
set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# Hardened blocks of this level: abstract LEF and, where one exists, a timing view
proc read_blocks {with_lef} {
    if {$with_lef} {
        foreach lef $::env(FLOW_BLOCK_LEFS) {
            read_lef $lef
        }
    }
    foreach lib $::env(FLOW_BLOCK_LIBS) {
        read_liberty $lib
    }
}

proc open_netlist {} {
    read_kit
    read_blocks 1
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_LEVEL)
    read_constraints $::env(FLOW_SDC)
    read_kit_rc
}

proc open_stage {name} {
    read_kit_libs
    read_blocks 0
    read_db $::build/$name.odb
    read_constraints $::env(FLOW_SDC)
    read_kit_rc
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog $::build/$name.v
}

# Optional hooks of a stage, named in the level's config.mk (scan insertion goes here)
proc run_hook {variable} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        foreach script $::env($variable) {
            puts "hook $variable: $script"
            source $script
        }
    }
}
