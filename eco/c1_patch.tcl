# revision C1's change on C0's final netlist, in metal alone, from C0's spare cells and two of
# C0's buffers whose loads another driver of the same net takes over. Each line connects one pin:
# a spare cell's pin, or an existing cell's pin taken to another net. A spare input that no line
# names stays on its group's tie net. The existing nets are those of C0's final database; the
# comment above each group gives the function that the net carries there (QN pins hold the
# complement of their register)
proc c1_table {text} {
  set words {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(#|$)} $line]} {
      lappend words {*}$line
    }
  }
  if {[llength $words] % 3} {
    error "c1 patch: the table's lines must hold instance, pin and net"
  }
  return $words
}

set c1_patch [c1_table {
  # COEF_HELD in group 23: commit_waiting (net133996, inverted), the coefficient port's stall
  # (_026166_, inverted, so low while coef_valid is high and coef_ready low), the core reset
  # (net139387)
  spare_g23_oai0  A1 spare_g23_flop0_qn
  spare_g23_oai0  B1 net133996
  spare_g23_oai0  B2 _026166_
  spare_g23_oai0  Y  c1_coef_held_set
  spare_g23_mux0  A1 net139387
  spare_g23_mux0  A2 c1_coef_held_set
  spare_g23_mux0  Y  c1_coef_held_next
  spare_g23_flop0 D  c1_coef_held_next
  spare_g23_buf0  A  spare_g23_flop0_qn
  spare_g23_buf0  Y  c1_coef_held_n

  # STATUS bit 6 in group 21: one input of the bit's AND gate (_120349_, readback bit 6
  # inverted) also falls when STATUS (net139217, inverted) is read with COEF_HELD set
  spare_g21_mux0  A1 _054365_
  spare_g21_mux0  A2 net139217
  spare_g21_mux0  B1 _054365_
  spare_g21_mux0  B2 c1_coef_held_n
  spare_g21_mux0  Y  c1_status6_term
  _120349_        B  c1_status6_term

  # STATUS bit 7 in group 21: readback bit 7 (_067560_, from the bit's inverter) is ORed with
  # the flag term when STATUS (net139217, inverted) is read, and the OR takes the inverter's
  # loads. C0 reads 0 there
  spare_g21_nor1  A  net139217
  spare_g21_nor1  B  spare_g21_flop0_qn
  spare_g21_nor1  Y  c1_status7_term
  spare_g21_nor0  A  _067560_
  spare_g21_nor0  B  c1_status7_term
  spare_g21_nor0  Y  c1_read7_n
  spare_g21_inv0  A  c1_read7_n
  spare_g21_inv0  Y  c1_read7
  _124093_        B2 c1_read7
  _124095_        A2 c1_read7
  _124095_        A3 c1_read7

  # ID bit 8: the bit's AND gate (_118296_) no longer takes the ID decode (_053808_, inverted);
  # its pin takes the net of the gate's first input instead
  _118296_        E  _061265_

  # ID bit 9 in group 13: one input of the bit's AND gate (_125948_) also falls when ID is read
  spare_g13_nand0 A  _057352_
  spare_g13_nand0 B  _053808_
  spare_g13_nand0 Y  c1_id9_term_n
  spare_g13_inv0  A  c1_id9_term_n
  spare_g13_inv0  Y  c1_id9_term
  _125948_        B  c1_id9_term

  # entry 0's burst bit has only its flop's QN (_011244_), already slow with six loads, and no
  # spare lies within 16 um. C0's buffer load_slew136561 beside the flop takes it in and drives
  # the QN's five logic loads (net136553, inverted), and the buffer's own two loads,
  # word_index[1], move to its driver (_022771_)
  _083771_        A1 _022771_
  _083774_        A1 _022771_
  load_slew136561 A  _011244_
  _083769_        A2 net136553
  _083774_        A2 net136553
  _083779_        C  net136553
  _083794_        B  net136553
  _097368_        C  net136553

  # entry 1's burst bit likewise (_011381_, its flop's QN): C0's buffer _108069_ takes it in
  # (_049987_, inverted), and the buffer's own two loads move to its driver (net139984)
  _118314_        B1 net139984
  _125998_        A1 net139984
  _108069_        A  _011381_

  # REPORT_HELD, a burst report queued, in group 21. The flag takes this term only in the
  # REPORT phase, where the report unit's push (net138931, and net137743 inverted) is low
  # exactly when the queue is full. A burst is then queued when the head entry is one
  # (_023622_) and the queue is not empty (count[0], net133896, inverted), or when the queue
  # is full and either the head entry is one or the two entries' burst bits differ
  spare_g21_xor0  A  net136553
  spare_g21_xor0  B  _049987_
  spare_g21_xor0  Y  c1_entries_differ
  spare_g21_nand0 A  net133896
  spare_g21_nand0 B  net138931
  spare_g21_nand0 Y  c1_queue_busy
  spare_g21_aoi0  A1 _023622_
  spare_g21_aoi0  A2 c1_queue_busy
  spare_g21_aoi0  B1 net137743
  spare_g21_aoi0  B2 c1_entries_differ
  spare_g21_aoi0  Y  c1_queued_burst_n
  spare_g21_inv1  A  c1_queued_burst_n
  spare_g21_inv1  Y  c1_queued_burst

  # the port word's burst bit in group 26: rpt_valid (net133940, inverted), rpt_last (net137445),
  # skid_valid (net136581, and net201045 inverted), word_index[1] (net172196, inverted), the port
  # register's load (net198105, inverted, inverted again in the group). Both load terms are
  # taken after the load's hold buffer, because rpt_ready reaches this flop through them and
  # the load ahead of that buffer leaves the flop short of hold margin at FF
  spare_g26_inv1  A  net198105
  spare_g26_inv1  Y  c1_port_load
  spare_g26_oai0  A1 net133940
  spare_g26_oai0  A2 net137445
  spare_g26_oai0  B1 net133940
  spare_g26_oai0  B2 spare_g26_flop0_qn
  spare_g26_oai0  Y  c1_port_burst_held
  spare_g26_mux0  A1 net136581
  spare_g26_mux0  A2 net137445
  spare_g26_mux0  B1 net201045
  spare_g26_mux0  B2 net172196
  spare_g26_mux0  Y  c1_port_burst_next_n
  spare_g26_aoi0  A1 c1_port_load
  spare_g26_aoi0  A2 c1_port_burst_next_n
  spare_g26_aoi0  B1 net198105
  spare_g26_aoi0  B2 spare_g26_flop0_qn
  spare_g26_aoi0  Y  c1_port_burst_next
  spare_g26_flop0 D  c1_port_burst_next

  # REPORT_HELD's set in group 26: the controller's REPORT phase, phase 6 (net172259 for phase
  # bit 0 inverted, net136579 for bit 2, net133877 for bit 1 inverted)
  spare_g26_nor0  A  c1_queued_burst
  spare_g26_nor0  B  c1_port_burst_held
  spare_g26_nor0  Y  c1_burst_held_n
  spare_g26_inv0  A  c1_burst_held_n
  spare_g26_inv0  Y  c1_burst_held
  spare_g26_nand0 A  net172259
  spare_g26_nand0 B  net136579
  spare_g26_nand0 Y  c1_report_phase_n
  spare_g26_nor1  A  c1_report_phase_n
  spare_g26_nor1  B  net133877
  spare_g26_nor1  Y  c1_report_ready
  spare_g26_nand1 A  c1_report_ready
  spare_g26_nand1 B  c1_burst_held
  spare_g26_nand1 Y  c1_report_held_set_n
  spare_g26_buf0  A  c1_report_held_set_n
  spare_g26_buf0  Y  c1_report_held_set_far

  # REPORT_HELD in group 21, cleared by the core reset (_020970_, inverted)
  spare_g21_oai0  A1 _020970_
  spare_g21_oai0  A2 spare_g21_flop0_qn
  spare_g21_oai0  B1 _020970_
  spare_g21_oai0  B2 c1_report_held_set_far
  spare_g21_oai0  Y  c1_report_held_next
  spare_g21_flop0 D  c1_report_held_next
}]

# applies the table to the loaded block and returns the changed nets: each net that gains or
# loses a pin
proc c1_apply_patch {patch} {
  set block [ord::get_db_block]
  set changed {}
  foreach {inst_name pin net_name} $patch {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "c1 patch: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "c1 patch: no pin $inst_name/$pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
      if {![string match c1_* $net_name]} {
        error "c1 patch: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    # spares are dont_touch so that no repair takes them; they stay so once connected
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne ""} {
      if {[$old getName] eq $net_name} {
        error "c1 patch: $inst_name/$pin is already on $net_name"
      }
      dict set changed [$old getName] 1
      set old_kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set changed $net_name 1
  }
  return [dict keys $changed]
}
