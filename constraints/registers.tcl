# ============================================================================
# registers.tcl -- lookup of registers held by case analysis
# ============================================================================

# A mode that holds a register must stop when the register is missing, since
# a case analysis on nothing would time the wrong mode without a warning.
proc held_register_output {register} {
    set pins [get_pins -quiet $register/Q]
    if {[llength $pins] != 1} {
        error "constraints: register $register is not in the netlist, so this mode cannot be timed"
    }
    return $pins
}
