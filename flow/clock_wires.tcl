# Clock wires across a detailed route of the ECO or hold stage, one step a
# session (flow/eco_route.sh); scripts/clock_wires.py does the DEF work.
#
# The detailed router reroutes any net in its way, clock trunks included, and
# don't-touch and wire type FIXED do not stop it: pass 8's two ECO routes
# changed the wires of 69 clock nets and left a notch on the root trunk
# (runs/closure.rst, "Routing markers beside the clock trunk"). It never moves
# a special net, so every clock net is special during the route, with its own
# shapes as special wires.

source [file join [file dirname [info script]] platform.tcl]

set build $::env(BUILD_DIR)
set reference $::env(CLOCK_REFERENCE)
set step $::env(CLOCK_WIRES_STEP)
set script [file join [file dirname [info script]] .. scripts clock_wires.py]

proc clock_wires_py {args} {
  exec python3 $::script {*}$args >@ stdout 2>@ stderr
}

proc read_names {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $handle
  return $names
}

switch $step {
  reference {
    # The route stage's clock wires, routed whole
    read_db $build/5_3_route.odb
    write_def $reference
  }
  hold {
    # Every clock net special, once it is seen to have the route stage's wires
    set out $::env(ECO_OUT)
    set nets_file ${out}_clock_nets.txt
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
    write_def ${out}_clock_held.def
    clock_wires_py hold $reference ${out}_clock_held.def ${out}_clock_widths.txt ${out}_clock.boxes $nets_file

    # A kept wire that ends on a global-route cell line inside a pin can stop the
    # router with DRT-1231 once a later iteration works there: pass 10's hold
    # route stopped so 28 minutes in, at contexts.octet_free[39]_reg/SI, whose
    # wire the route stage had split at x = 116.850 um, 2 nm inside the pin.
    # Such nets are routed again from the start.
    clock_wires_py access ${out}_clock_held.def ${out}_access.txt {*}$cell_lefs {*}$macro_lefs
    set rerouted 0
    foreach name [read_names ${out}_access.txt] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts "nets routed again for wire ends inside a pin: $rerouted"

    # The router reads a special box of shape type NONE as a centre line with
    # half a width of extension at each end, 9 nm past every M2 end: the first
    # hold of every clock net so met 1,757 markers, mostly end-of-line keep-out
    # at the leaves' pin stubs. Any other shape type keeps each box as it is.
    set handle [open ${out}_clock.boxes]
    set held {}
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
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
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
          odb::dbSBox_create $swire $via $x $y COREWIRE
        }
        default {
          error "line not understood in ${out}_clock.boxes: $line"
        }
      }
    }
    close $handle

    # Pin access skips the pins of special nets, so it builds new patterns for
    # every register class, and the router's write-back then sets the clock
    # pins' old preferred access points, which it has just deleted: a
    # segmentation fault in dbITerm::setAccessPoint after a clean route. The
    # clock pins give up their preferred access points; no later session
    # routes a clock net.
    foreach net $held {
      $net setSpecial
      foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
      }
    }
    puts "clock nets held as special nets: [llength $held]"
    write_db ${out}_held.odb
  }
  release {
    # Every clock net regular again, with the wires that the hold step took,
    # once the router is seen to have kept every held shape
    set out $::env(ECO_OUT)
    set nets_file ${out}_clock_nets.txt
    read_db ${out}_routed.odb
    set block [ord::get_db_block]

    # The shapes that the router held, as it left them
    set handle [open ${out}_clock_routed.boxes w]
    foreach name [read_names $nets_file] {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial]} {
        error "held clock net $name is missing or no longer special"
      }
      puts $handle "net $name"
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            puts $handle "via [$via getName] [$box getViaXY]"
          } else {
            puts $handle "rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
        }
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial

      # The router drops the regular wires of a special net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    close $handle
    puts "held shapes after the route:"
    clock_wires_py boxes ${out}_clock.boxes ${out}_clock_routed.boxes

    clock_wires_py extract ${out}_clock_held.def $nets_file ${out}_clock_release.def
    read_def -floorplan_initialize ${out}_clock_release.def
    write_def ${out}_clock_after.def
    puts "clock wires after the route against the route stage's:"
    clock_wires_py compare $reference ${out}_clock_after.def $nets_file
    write_db ${out}.odb
  }
  default {
    error "unknown CLOCK_WIRES_STEP $step"
  }
}
