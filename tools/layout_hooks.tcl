# ============================================================================
# layout_hooks.tcl : layout tool commands beyond OpenROAD's
# ============================================================================

# The top's stages call these procedures where they need a command that
# laypnr has and OpenROAD lacks. The Makefile names this file in LAYOUT_HOOKS.

# ---------------------------------------------------------------- trials
proc trial_begin {} {
    begin_trial
}

proc trial_keep {} {
    end_trial -keep
}

proc trial_undo {} {
    end_trial -undo
}

# ---------------------------------------------------------------- routing
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# ---------------------------------------------------------------- checks
proc wiring_faults {} {
    check_wiring
}
