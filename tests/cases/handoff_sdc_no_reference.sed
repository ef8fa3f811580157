# ==============================================================================
# handoff_sdc_no_reference.sed : partition SDC without reference registers
# ==============================================================================
# Every port delay loses its reference pin and is set against the ideal clock
# edge, as before the tree. The read-back check must fail on the slack.

s/ -reference_pin \[get_pins {[^}]*}\]//
