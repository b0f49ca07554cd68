{
 "summary": {"cells_added": 5, "cells_removed": 1, "pins_reconnected": 1, "tapped_nets": 5, "new_registers": 1,
             "new_clock_gates": 1, "changed_points": 1, "clock_moves": 0},
 "changed_points": ["register \\r1 pin D"],
 "reconnections": ["\\r1$_DFF_P_/D"],
 "removed_cells": ["g2"],
 "new_registers": ["\\r3$_DFFE_PP_"],
 "new_clock_gates": ["\\clockgate$_2"],
 "tapped_nets": ["n_ac (inverted)", "net1", "net2", "net3", "r1_qn"],
 "added_masters": {"AND2x2_ASAP7_75t_R": 1, "DFFHQNx1_ASAP7_75t_R": 1, "ICGx1_ASAP7_75t_R": 1,
                   "INVx1_ASAP7_75t_R": 1, "XOR2x2_ASAP7_75t_R": 1}
}
