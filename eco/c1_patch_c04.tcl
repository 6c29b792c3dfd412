# revision C1's table for C0's run c04 (release 1.6), whose generated net and instance names it
# holds; no build stage reads it. The procs are those of c1_patch.tcl, whose own table this one
# replaces when sourced after it
source [file join [file dirname [info script]] c1_patch.tcl]

set c1_patch [c1_table {
  # COEF_HELD in group 23: commit_waiting (net134943, inverted), the coefficient port's stall
  # (net204510, high while coef_valid is high and coef_ready low, inverted in the group to the
  # port's load), the core reset (net140792)
  spare_g23_inv0  A  net204510
  spare_g23_inv0  Y  c1_coef_load
  spare_g23_oai0  A1 spare_g23_flop0_qn
  spare_g23_oai0  B1 net134943
  spare_g23_oai0  B2 c1_coef_load
  spare_g23_oai0  Y  c1_coef_held_set
  spare_g23_mux0  A1 net140792
  spare_g23_mux0  A2 c1_coef_held_set
  spare_g23_mux0  Y  c1_coef_held_next
  spare_g23_flop0 D  c1_coef_held_next
  spare_g23_buf0  A  spare_g23_flop0_qn
  spare_g23_buf0  Y  c1_coef_held_n

  # STATUS bit 6 in group 21: one input of the bit's AND gate (_100453_, readback bit 6
  # inverted) also falls when STATUS (net140496, inverted) is read with COEF_HELD set
  spare_g21_mux0  A1 _040582_
  spare_g21_mux0  A2 net140496
  spare_g21_mux0  B1 _040582_
  spare_g21_mux0  B2 c1_coef_held_n
  spare_g21_mux0  Y  c1_status6_term
  _100453_        B  c1_status6_term

  # STATUS bit 7 in group 21: readback bit 7 (_062915_, from the bit's inverter) is ORed with
  # the flag term when STATUS (net140496, inverted) is read, and the OR takes the inverter's
  # loads. C0 reads 0 there
  spare_g21_nor1  A  net140496
  spare_g21_nor1  B  spare_g21_flop0_qn
  spare_g21_nor1  Y  c1_status7_term
  spare_g21_nor0  A  _062915_
  spare_g21_nor0  B  c1_status7_term
  spare_g21_nor0  Y  c1_read7_n
  spare_g21_inv0  A  c1_read7_n
  spare_g21_inv0  Y  c1_read7
  _126183_        B2 c1_read7
  _126185_        A2 c1_read7
  _126185_        A3 c1_read7

  # ID bit 8: the bit's AND gate (_100462_) no longer takes the ID decode (net140498, inverted);
  # its pin takes the net of the gate's first input instead
  _100462_        E  _041453_

  # ID bit 9 in group 13: one input of the bit's AND gate (_100468_) also falls when ID is read
  spare_g13_nand0 A  _041456_
  spare_g13_nand0 B  net140498
  spare_g13_nand0 Y  c1_id9_term_n
  spare_g13_inv0  A  c1_id9_term_n
  spare_g13_inv0  Y  c1_id9_term
  _100468_        D  c1_id9_term

  # REPORT_HELD, a burst report queued, in group 21. The flag takes this term only in the
  # REPORT phase, where the report unit's push (net139292) is low exactly when the queue is
  # full. A burst is then queued when the head entry is one (_028267_, inverted) and the queue
  # is not empty (count[0], net173830, inverted), or when the queue is full and its entries'
  # burst bits differ. Those bits have only weak drivers (_027875_, and _011373_ inverted), so
  # each feeds one pin of the XOR2
  spare_g21_xor0  A  _027875_
  spare_g21_xor0  B  _011373_
  spare_g21_xor0  Y  c1_entries_alike
  spare_g21_nand0 A  net173830
  spare_g21_nand0 B  net139292
  spare_g21_nand0 Y  c1_queue_busy
  spare_g21_inv1  A  c1_queue_busy
  spare_g21_inv1  Y  c1_queue_busy_n
  spare_g21_oai0  A1 _028267_
  spare_g21_oai0  A2 c1_queue_busy_n
  spare_g21_oai0  B1 net139292
  spare_g21_oai0  B2 c1_entries_alike
  spare_g21_oai0  Y  c1_queued_burst
  spare_g21_buf0  A  c1_queued_burst
  spare_g21_buf0  Y  c1_queued_burst_far

  # the port word's burst bit in group 26: rpt_valid (net134894, inverted), rpt_last (net133269),
  # skid_valid (net138513, inverted in the group), word_index[1] (net133831, inverted), the port
  # register's load (net204298, after its hold buffer, and _028265_ inverted)
  spare_g26_inv1  A  net138513
  spare_g26_inv1  Y  c1_skid_valid_n
  spare_g26_oai0  A1 net134894
  spare_g26_oai0  A2 net133269
  spare_g26_oai0  B1 net134894
  spare_g26_oai0  B2 spare_g26_flop0_qn
  spare_g26_oai0  Y  c1_port_burst_held
  spare_g26_mux0  A1 net138513
  spare_g26_mux0  A2 net133269
  spare_g26_mux0  B1 c1_skid_valid_n
  spare_g26_mux0  B2 net133831
  spare_g26_mux0  Y  c1_port_burst_next_n
  spare_g26_aoi0  A1 net204298
  spare_g26_aoi0  A2 c1_port_burst_next_n
  spare_g26_aoi0  B1 _028265_
  spare_g26_aoi0  B2 spare_g26_flop0_qn
  spare_g26_aoi0  Y  c1_port_burst_next
  spare_g26_flop0 D  c1_port_burst_next

  # REPORT_HELD's set in group 26: the controller's REPORT phase, phase 6 (net134842 for phase
  # bit 2 inverted, _025401_ for bit 1, net134841 for bit 0 inverted)
  spare_g26_nor0  A  c1_queued_burst_far
  spare_g26_nor0  B  c1_port_burst_held
  spare_g26_nor0  Y  c1_burst_held_n
  spare_g26_inv0  A  c1_burst_held_n
  spare_g26_inv0  Y  c1_burst_held
  spare_g26_nand0 A  net134841
  spare_g26_nand0 B  _025401_
  spare_g26_nand0 Y  c1_report_phase_n
  spare_g26_nor1  A  c1_report_phase_n
  spare_g26_nor1  B  net134842
  spare_g26_nor1  Y  c1_report_ready
  spare_g26_nand1 A  c1_report_ready
  spare_g26_nand1 B  c1_burst_held
  spare_g26_nand1 Y  c1_report_held_set_n
  spare_g26_buf0  A  c1_report_held_set_n
  spare_g26_buf0  Y  c1_report_held_set_far

  # REPORT_HELD in group 21, cleared by the core reset (net141525, inverted)
  spare_g21_aoi0  A1 net141525
  spare_g21_aoi0  A2 net141525
  spare_g21_aoi0  B1 spare_g21_flop0_qn
  spare_g21_aoi0  B2 c1_report_held_set_far
  spare_g21_aoi0  Y  c1_report_held_next
  spare_g21_flop0 D  c1_report_held_next
}]
