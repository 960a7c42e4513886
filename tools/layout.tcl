# ============================================================================
# layout.tcl    laypnr settings of the layout stages
# ============================================================================

# Sourced by flow/common.tcl (LAYOUT_HOOK) in every layout stage. The stages
# call the two procedures below by their names, and use OpenROAD's commands
# for everything else.

# Settings kept in the design, applied after each stage reads its database.
#
# laypnr buffers nets into or over hardened blocks against crosstalk from
# their neighbours unless told otherwise (RSZ-9972, "nets into or over blocks
# that need sharper edges"). No limit of the specification asks for it, and
# sign-off has no crosstalk check. At the top its repair_design at global
# route put 13,410 buffers into 12,280 nets and took setup from about 0 to
# -463 ps before setup repair took some of them out again (the layout of
# commit 3010527); at placement it added 1,156. The tile has no such nets, and
# its layout is the same with the setting.
proc layout_design_settings {} {
    set_signoff_parts -noise_cures 0
}

# Estimates of the global routes by the kit's extraction rules in place of the
# layer values of the platform's setRC.tcl. -flow keeps the rules in force
# when setRC.tcl sets the layer values afterwards.
proc global_route_estimate_rules {rules} {
    set_extraction_rules_file -flow $rules
}
