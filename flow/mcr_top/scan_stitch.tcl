source flow/lib/scan.tcl

# SCAN CHAINS
# Chains 0 to 15 pass through the slices in the netlist already. The top's own flops form chains
# 16 and 17 (core clock) and 18 (register-port clock). The scan ports lie on the west edge, so
# each chain runs east along the band and comes back in an even number of lanes.
set core_flops {}
set config_flops {}
foreach flop [scan_flops] {
    switch -- [clock_root $flop] {
        core_clk { lappend core_flops $flop }
        cfg_clk  { lappend config_flops $flop }
        default  { error "scan flop [$flop getName] has no known clock" }
    }
}
stitch_scan_chains $core_flops 16 2 2 DLLx1_ASAP7_75t_L {*first_stage*}
stitch_scan_chains $config_flops 18 1 2 DLLx1_ASAP7_75t_L {*first_stage*}
