# Clock wires across the hold stage's detailed route (flow/hold_fix.sh runs
# each step in a session of its own; scripts/clock_wires.py does the DEF work).
#
# The detailed router reroutes any net that it meets in its way, clock trunks
# included; don't-touch and wire type FIXED do not stop it. Pass 8's two ECO
# routes changed the wires of 69 clock nets, left a notch on the root trunk
# clknet_0_clk and put a rerouted net 64 nm beside the 96 nm trunk of
# clknet_2_3_0_clk, where the kit's spacing table wants 72 nm for a wire wider
# than 33 nm (runs/closure.rst, "Routing markers beside the clock trunk").
#
# Steps (CLOCK_WIRES_STEP):
#   reference  the route stage's DEF, whose clock wires were routed whole
#   hold       put the route stage's wires back on every clock net whose wires
#              changed, then make each clock net with wide wires (the trunk
#              rule's) special, its shapes as special wires: the router keeps
#              other nets clear of them by the kit's spacing table and never
#              moves them. Other clock nets stay regular: held as special
#              wires, their M2 ends met 1,757 markers (mostly end-of-line
#              keep-out) in the router's first iteration, against 381 in the
#              ECO's first round
#   release    drop the special wires, make the held nets regular again with
#              the wires that the hold step gave them (the router removes a
#              special net's regular wires), fail unless they read back the
#              same, and count the other clock nets whose wires the route
#              changed

set build $::env(BUILD_DIR)
set out $::env(ECO_OUT)
set step $::env(CLOCK_WIRES_STEP)
set script [file join [file dirname [info script]] .. scripts clock_wires.py]

proc clock_wires_py {args} {
  exec python3 $::script {*}$args >@ stdout 2>@ stderr
}

switch $step {
  reference {
    read_db $build/5_3_route.odb
    write_def ${out}_clock_reference.def
  }
  hold {
    read_db ${out}_repaired.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set handle [open ${out}_clock_widths.txt w]
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        puts $handle "[$layer getName] [$layer getWidth]"
      }
    }
    close $handle
    write_def ${out}_clock_current.def
    clock_wires_py hold ${out}_clock_reference.def ${out}_clock_current.def ${out}_clock_widths.txt \
      ${out}_clock_restore.def ${out}_clock.boxes ${out}_clock_restored.txt

    # Put back the route stage's wires
    set handle [open ${out}_clock_restored.txt]
    set restored [split [string trim [read $handle]] \n]
    close $handle
    foreach name $restored {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {[llength $restored]} {
      read_def -floorplan_initialize ${out}_clock_restore.def
    }
    foreach name $restored {
      if {[[$block findNet $name] getWire] eq "NULL"} {
        error "the route stage's wires of $name were not read back"
      }
    }
    write_def ${out}_clock_restored.def
    set handle [open ${out}_clock_nets.txt w]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        puts $handle [$net getName]
      }
    }
    close $handle
    clock_wires_py compare ${out}_clock_reference.def ${out}_clock_restored.def ${out}_clock_restored.txt

    # Each held clock net's shapes as special wires
    set handle [open ${out}_clock.boxes]
    set held {}
    set boxes 0
    set swire NULL
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line]} continue
      set fields [split $line]
      switch [lindex $fields 0] {
        net {
          set net [$block findNet [lindex $fields 1]]
          if {$net eq "NULL"} {
            error "no net [lindex $fields 1]"
          }
          if {[llength [$net getSWires]]} {
            error "clock net [$net getName] has special wires already"
          }
          set swire [odb::dbSWire_create $net ROUTED]
          lappend held $net
        }
        rect {
          lassign $fields - layer_name x1 y1 x2 y2
          set layer [$tech findLayer $layer_name]
          if {$layer eq "NULL"} {
            error "no layer $layer_name"
          }
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
          incr boxes
        }
        via {
          lassign $fields - via_name x y
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            set via [$tech findVia $via_name]
          }
          if {$via eq "NULL"} {
            error "no via $via_name"
          }
          odb::dbSBox_create $swire $via $x $y NONE
          incr boxes
        }
        default {
          error "line not understood in ${out}_clock.boxes: $line"
        }
      }
    }
    close $handle
    set handle [open ${out}_clock_held.txt w]
    foreach net $held {
      $net setSpecial
      puts $handle [$net getName]
    }
    close $handle
    puts "clock nets held as special nets: [llength $held], with $boxes shapes"
    write_db ${out}_repaired.odb
  }
  release {
    read_db ${out}_routed.odb
    set block [ord::get_db_block]
    set handle [open ${out}_clock_held.txt]
    set held [split [string trim [read $handle]] \n]
    close $handle
    # The router drops the regular wires of special nets (pass 9: all nine held
    # nets came out with none), so the held wires are read back from the DEF
    # of the hold step
    set dropped 0
    foreach name $held {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial]} {
        error "held clock net $name is missing or no longer special"
      }
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      if {[$net getWire] eq "NULL"} {
        incr dropped
      } else {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "clock nets released: [llength $held], $dropped of them without wires after the route"
    clock_wires_py extract ${out}_clock_restored.def ${out}_clock_held.txt ${out}_clock_release.def
    read_def -floorplan_initialize ${out}_clock_release.def
    write_def ${out}_clock_after.def
    clock_wires_py compare ${out}_clock_restored.def ${out}_clock_after.def ${out}_clock_held.txt
    puts "clock nets whose wires the route changed:"
    clock_wires_py count ${out}_clock_restored.def ${out}_clock_after.def ${out}_clock_nets.txt
    write_db ${out}.odb
  }
  default {
    error "unknown CLOCK_WIRES_STEP $step"
  }
}
