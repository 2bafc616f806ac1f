source flow/lib/scan.tcl

# SCAN CHAINS
# Sixteen chains from the west edge to the east edge, in stripes of about 10 um, each stripe
# walked in five lanes.
stitch_scan_chains [scan_flops] 0 16 5 DLLx1_ASAP7_75t_L {*first_stage*}
