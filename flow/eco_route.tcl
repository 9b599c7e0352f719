# wire length and shape count of every routed signal net, to tell which nets
# the router changed
proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      dict set signatures [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $signatures
}

proc changed_wires {before after} {
  set changed {}
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}

proc route_drc_nets {path} {
  set report [open $path]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  lmap name $names { string range $name 4 end }
}

proc route_once {block results} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $results/route_drc.rpt \
    -verbose 1
}

# the detailed route of an eco, with the nets of violations left routed again
# around the rest. A pin that the router finds without access (DRT-1231) can
# stop it on a net that the eco did not touch: that net loses its wires too,
# and the route starts again
proc route_eco {block results} {
  for {set attempt 1} {[catch {route_once $block $results} message]} {incr attempt} {
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set cleared 0
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set inst [$block findInst [string range $word 0 [expr {[string last / $word] - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $word [expr {[string last / $word] + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {$cleared == 0} {
      error $message
    }
    puts "eco route: $cleared nets without pin access lose their wires, attempt [expr {$attempt + 1}]"
  }

  for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    set names [route_drc_nets $results/route_drc.rpt]
    if {$names eq {}} {
      break
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco route: round $round reroutes [llength $names] nets of the violations left"
    route_once $block $results
  }

  set report [open $results/route_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  return $violations
}
