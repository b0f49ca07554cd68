# A failed command would leave the offscreen window waiting for input, so every error exits.
if {[catch {
source $::env(FLOW_DIR)/picture_common.tcl
source $::env(FLOW_DIR)/settings.tcl
read_def $::env(FLOW_OUT)/8_final.def
set block [ord::get_db_block]

# ROUTED VIEW
# Cells, macros, pins and signal wires; the supply grid would hide them.
picture_view
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
picture_title "Routed layout (8_final)" [list \
  [list "signal wires on M2 to M7" white] \
  [list "supply grid and fill cells hidden" white] \
  [list "SRAM macros named by instance" yellow]]
picture_save layout.png

# CLOCK TREE
# Clock wires and the tree's cells in highlight colours over the bare cell outlines
gui::clear_labels
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
set leaf_nets 0
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]] || [$master isBlock]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    gui::highlight_net [$net getName] 5
    incr leaf_nets
  } else {
    gui::highlight_net [$net getName] 1
    incr trunk_nets
  }
}
set buffers 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    gui::highlight_inst [$inst getName] 4
    incr gates
  } elseif {[string match clkbuf* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 3
    incr buffers
  } else {
    foreach pattern $clock_root_cells {
      if {[string match $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] 3
        incr buffers
        break
      }
    }
  }
}
picture_title "Clock tree (8_final)" [list \
  [list "nets to registers and SRAMs ($leaf_nets)" dark_green] \
  [list "nets between tree cells ($trunk_nets)" yellow] \
  [list "clock buffers, divider and mux ($buffers)" magenta] \
  [list "clock gates ($gates)" red] \
  [list "other cells dimmed" gray]]
picture_save clock_tree.png
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
