# rx_module pin order along the spine edge, from the PHY (south) end

# Payload byte d carries data symbol (d mod 14) of codeword (d / 14), and data symbol i comes
# from logical lane i. With no repair in force, logical lane i is physical lane i.
proc payload_lane {bit} {
  expr {($bit / 8) % 14}
}

proc port_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return -1
}

proc rx_module_pin_order {} {
  set lanes 18
  set middle_after 8
  for {set lane 0} {$lane < $lanes} {incr lane} { set lane_pins($lane) {} }
  set middle {}
  set clock {}
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set bit [port_bit $port]
    if {[string match {lane_data\[*} $port]} {
      lappend lane_pins([expr {$bit / 16}]) $port
    } elseif {[string match {payload_data\[*} $port]} {
      lappend lane_pins([payload_lane $bit]) $port
    } elseif {$port eq "clk_core"} {
      set clock $port
    } else {
      lappend middle $port
    }
  }

  # The clock pin is in the middle of the edge, between the two halves of the mid-height group.
  set half [expr {[llength $middle] / 2}]
  set middle [concat [lrange $middle 0 [expr {$half - 1}]] $clock [lrange $middle $half end]]

  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend order {*}[lsort -dictionary $lane_pins($lane)]
    if {$lane == $middle_after} { lappend order {*}$middle }
  }
  return $order
}
