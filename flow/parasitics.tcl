# Wire estimates of every step
# With the platform's values alone, global routing read the top's gated
# clock nets at about twice their extracted delay (125 against 59 ps after
# one crossbar gate), and the hold repair of that step strung buffers on
# paths that met once routed. With the extraction rules loaded, estimates
# follow extraction. A later set_wire_rc would switch the rules off again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
