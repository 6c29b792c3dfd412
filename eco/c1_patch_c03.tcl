# revision C1's table for C0's run c03 (releases 1.2 to 1.5), whose generated net and instance
# names it holds; no build stage reads it. The procs are those of c1_patch.tcl, whose own table
# this one replaces when sourced after it
source [file join [file dirname [info script]] c1_patch.tcl]

set c1_patch [c1_table {
  # COEF_HELD in group 23: commit_waiting (net135861, inverted), the coefficient port's load
  # (net199778, low while coef_valid is high and coef_ready low), the core reset (net142172)
  spare_g23_oai0  A1 spare_g23_flop0_qn
  spare_g23_oai0  B1 net135861
  spare_g23_oai0  B2 net199778
  spare_g23_oai0  Y  c1_coef_held_set
  spare_g23_mux0  A1 net142172
  spare_g23_mux0  A2 c1_coef_held_set
  spare_g23_mux0  Y  c1_coef_held_next
  spare_g23_flop0 D  c1_coef_held_next
  spare_g23_buf0  A  spare_g23_flop0_qn
  spare_g23_buf0  Y  c1_coef_held_n

  # STATUS bit 6 in group 21: one input of the bit's AND gate (_109248_, readback bit 6
  # inverted) also falls when STATUS (net142015, inverted) is read with COEF_HELD set
  spare_g21_mux0  A1 _040025_
  spare_g21_mux0  A2 net142015
  spare_g21_mux0  B1 _040025_
  spare_g21_mux0  B2 c1_coef_held_n
  spare_g21_mux0  Y  c1_status6_term
  _109248_        B  c1_status6_term

  # STATUS bit 7 in group 21: C0 reads 0 there, so the flag term is added by XOR
  spare_g21_nor0  A  net142015
  spare_g21_nor0  B  spare_g21_flop0_qn
  spare_g21_nor0  Y  c1_status7_term
  spare_g21_xor0  A  _051741_
  spare_g21_xor0  B  c1_status7_term
  spare_g21_xor0  Y  c1_read7
  _109257_        B2 c1_read7
  _118177_        B2 c1_read7

  # ID bit 8: the bit's AND gate (_118157_) no longer takes the ID decode (_040021_, inverted);
  # its pin takes the net of the gate's first input instead
  _118157_        E  _051745_

  # ID bit 9 in group 13: one input of the bit's AND gate (_118160_) also falls when ID is read
  spare_g13_nand0 A  _051748_
  spare_g13_nand0 B  _040021_
  spare_g13_nand0 Y  c1_id9_term_n
  spare_g13_inv0  A  c1_id9_term_n
  spare_g13_inv0  Y  c1_id9_term
  _118160_        A  c1_id9_term

  # REPORT_HELD, a burst report queued, in group 21: count[0] (net203486, inverted) with the
  # head entry a burst (_024694_, inverted), or a full queue with a burst in either entry
  # (net199837, _011335_, inverted). The flag takes this term only in the REPORT phase, where
  # the report unit's push (net141150) is low exactly when the queue is full
  spare_g21_nor1  A  net203486
  spare_g21_nor1  B  _024694_
  spare_g21_nor1  Y  c1_queued_head
  spare_g21_aoi0  A1 net141150
  spare_g21_aoi0  A2 net141150
  spare_g21_aoi0  B1 net199837
  spare_g21_aoi0  B2 _011335_
  spare_g21_aoi0  Y  c1_queued_full
  spare_g21_inv0  A  c1_queued_head
  spare_g21_inv0  Y  c1_queued_head_n
  spare_g21_inv1  A  c1_queued_full
  spare_g21_inv1  Y  c1_queued_full_n
  spare_g21_nand1 A  c1_queued_head_n
  spare_g21_nand1 B  c1_queued_full_n
  spare_g21_nand1 Y  c1_queued_burst
  spare_g21_buf0  A  c1_queued_burst
  spare_g21_buf0  Y  c1_queued_burst_far

  # the port word's burst bit in group 20: rpt_valid (net135802, inverted), rpt_last (net134156),
  # skid_valid (_023612_, and net202181 inverted), word_index[1] (net134696, inverted), the port
  # register's load (net202723, after its hold buffer, and _024692_ inverted)
  spare_g20_oai0  A1 net135802
  spare_g20_oai0  A2 net134156
  spare_g20_oai0  B1 net135802
  spare_g20_oai0  B2 spare_g20_flop0_qn
  spare_g20_oai0  Y  c1_port_burst_held
  spare_g20_mux0  A1 _023612_
  spare_g20_mux0  A2 net134156
  spare_g20_mux0  B1 net202181
  spare_g20_mux0  B2 net134696
  spare_g20_mux0  Y  c1_port_burst_next_n
  spare_g20_aoi0  A1 net202723
  spare_g20_aoi0  A2 c1_port_burst_next_n
  spare_g20_aoi0  B1 _024692_
  spare_g20_aoi0  B2 spare_g20_flop0_qn
  spare_g20_aoi0  Y  c1_port_burst_next
  spare_g20_flop0 D  c1_port_burst_next

  # REPORT_HELD's set in group 20: the controller's REPORT phase, phase 6 (net135742 for phase
  # bit 2 inverted, _025050_ for bit 1, net174025 for bit 0 inverted)
  spare_g20_nor0  A  c1_queued_burst_far
  spare_g20_nor0  B  c1_port_burst_held
  spare_g20_nor0  Y  c1_burst_held_n
  spare_g20_inv0  A  c1_burst_held_n
  spare_g20_inv0  Y  c1_burst_held
  spare_g20_nand0 A  net174025
  spare_g20_nand0 B  _025050_
  spare_g20_nand0 Y  c1_report_phase_n
  spare_g20_nor1  A  c1_report_phase_n
  spare_g20_nor1  B  net135742
  spare_g20_nor1  Y  c1_report_ready
  spare_g20_nand1 A  c1_report_ready
  spare_g20_nand1 B  c1_burst_held
  spare_g20_nand1 Y  c1_report_held_set_n
  spare_g20_buf0  A  c1_report_held_set_n
  spare_g20_buf0  Y  c1_report_held_set_far

  # REPORT_HELD in group 21, cleared by the core reset (net143070, inverted)
  spare_g21_oai0  A1 net143070
  spare_g21_oai0  A2 spare_g21_flop0_qn
  spare_g21_oai0  B1 net143070
  spare_g21_oai0  B2 c1_report_held_set_far
  spare_g21_oai0  Y  c1_report_held_next
  spare_g21_flop0 D  c1_report_held_next
}]
