# ============================================================================
# shift_links.tcl
# Shift hold repair held to the scan chain links
# ============================================================================

# A shift session does not see the function mode's setup checks, and its
# hold buffers on function paths cost up to 440 ps of clk_half setup at the
# slow corner. Shift repair is therefore held to the chain links (SI pins,
# lane scan inputs and lockup latches) for the session alone, and the
# function paths are repaired in function mode.
#
# The input ports named in ports are the exception: in shift mode their
# paths into function D pins missed hold by up to 43.0 ps at SS (run top-23,
# s_axi_wdata and desc_data), since the shift budget counts their minimum
# delay from the mean register arrival, and no stage repaired them. Their
# function budgets leave 0.94 ns or more inside the block (Carnforth-ACQ
# specification, section 13.2), against about 60 ps on these paths, so the
# hold buffers cost nothing that function setup needs. Only the paths from those ports are repaired;
# those from registers and other ports into the same pins stay unrepaired.
proc hold_chain_links_only {{ports {}}} {
  set function_pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */SI $name] && ![string match u_lane_*/scan_in* $name] &&
        ![string match scan_lockup_*/D $name]} {
      dict set function_pins $name $pin
    }
  }
  set port_pins {}
  if {[llength $ports]} {
    foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
      set name [get_full_name $pin]
      if {[dict exists $function_pins $name]} {
        dict set port_pins $name $pin
        dict unset function_pins $name
      }
    }
  }
  set_false_path -hold -to [dict values $function_pins]
  if {[dict size $port_pins]} {
    set named [get_ports $ports]
    set others {}
    foreach port [all_inputs] {
      if {[lsearch -exact [lmap p $named {get_full_name $p}] [get_full_name $port]] < 0} {
        lappend others $port
      }
    }
    set_false_path -hold -from [concat [all_registers] $others] -to [dict values $port_pins]
  }
  utl::info FLW 337 "shift hold repair: [dict size $port_pins] function D pins from the ports $ports"
}
