# ============================================================================
# shift_links.tcl
# Shift hold repair held to the scan chain links
# ============================================================================

# A shift session does not see the function mode's setup checks, and its
# hold buffers on function paths cost up to 440 ps of clk_half setup at the
# slow corner. Shift repair is therefore held to the chain links (SI pins,
# lane scan inputs and lockup latches) for the session alone, and the
# function paths are repaired in function mode.
proc hold_chain_links_only {} {
  set function_pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */SI $name] && ![string match u_lane_*/scan_in* $name] &&
        ![string match scan_lockup_*/D $name]} {
      lappend function_pins $pin
    }
  }
  set_false_path -hold -to $function_pins
}
