# Gcell edges near their capacity on the global routes of a saved route stage database

source [file dirname [info script]]/../flow/congestion_margin.tcl
read_db $::env(DATABASE)
report_congestion_margin $::env(STAGE_OUT)/congestion_margin.rpt
