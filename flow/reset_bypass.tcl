set block [ord::get_db_block]
set db [ord::get_db]

# synthesis can build a reset synchronizer's test_mode bypass as a mux with its consensus
# term, (!test_mode | rst) & (test_mode | sync) & (rst | sync), or its dual for the inverted
# reset, through which the raw reset still reaches the logic when test_mode is 0. the term
# is redundant, so it is dropped (OA222 to OA22, AO222 to AO22), and test_mode = 0 then
# cuts the raw reset off. the first two pairs must select by test_mode and its inverse.

# one select is test_mode, the other its inverse
set test_mode_net [[$block findBTerm test_mode] getNet]
proc complementary {first second} {
  foreach {select inverse} [list $first $second $second $first] {
    if {$select ne $::test_mode_net} continue
    foreach term [$inverse getITerms] {
      if {[$term isOutputSignal] && [string match INV* [[[$term getInst] getMaster] getName]]
          && [[[$term getInst] findITerm A] getNet] eq $select} {
        return 1
      }
    }
  }
  return 0
}

set rewritten 0
foreach port {rst_core_n rst_fe_n} {
  set nets [list [[$block findBTerm $port] getNet]]
  set muxes {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(OA|AO)222x2_ASAP7_75t_} $cell]} {
        set pins {}
        foreach pin {A1 A2 B1 B2 C1 C2 Y} {
          dict set pins $pin [[$inst findITerm $pin] getNet]
        }
        if {[dict get $pins A2] eq $net && [dict get $pins C1] eq $net && [dict get $pins B2] eq [dict get $pins C2]
            && [complementary [dict get $pins A1] [dict get $pins B1]]} {
          dict set muxes [$inst getName] $pins
        }
      }
    }
  }
  dict for {name pins} $muxes {
    set inst [$block findInst $name]
    set flavour [lindex [split [[$inst getMaster] getName] _] end]
    set kind [string range [[$inst getMaster] getName] 0 1]
    odb::dbInst_destroy $inst
    set mux [odb::dbInst_create $block [$db findMaster ${kind}22x2_ASAP7_75t_$flavour] $name]
    foreach pin {A1 A2 B1 B2 Y} {
      [$mux findITerm $pin] connect [dict get $pins $pin]
    }
    incr rewritten
  }
}
global_connect
puts "reset bypass: $rewritten muxes without their consensus term"
