# Scan stitch after global placement

source [file join [file dirname [file normalize [info script]]] .. .. flow scan_stitch.tcl]

# Buffer scan_en and the new chain nets
# Func mode holds scan_en by case analysis, and the router's repair skips such ports unless told, so scan_en would keep all its loads.
estimate_parasitics -placement
repair_design -case_ports
