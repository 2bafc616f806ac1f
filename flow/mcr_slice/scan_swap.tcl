source flow/lib/scan.tcl

swap_scan_flops scan_en
