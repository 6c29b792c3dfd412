set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc reconnect {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  if {$net ne "NULL"} {
    $term connect $net
  }
}

# every flop maps to the scan flop of its size and flavour; QN, D and CLK keep their nets
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$inst getName]
  set cell [$master getName]

  if {[string match ICG* $cell]} {
    # inferred gates come with the test enable tied low; shift needs them open
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net ne $scan_enable} {
      reconnect $inst SE $scan_enable
      if {$enable_net ne "NULL" && [llength [$enable_net getITerms]] == 1} {
        foreach term [$enable_net getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $enable_net
      }
    }
    continue
  }

  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $cell -> size flavour]} {
    lappend kept $name $cell
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    reconnect $inst $pin $net
  }
  reconnect $inst SE $scan_enable
  incr swapped
}
global_connect

# only the reset synchronizers stay out of the chains
set unscanned {}
foreach {name cell} $kept {
  if {![regexp {(^|\.)u_\w*reset\w*\.stage[12]\$} $name]} {
    lappend unscanned "$name ($cell)"
  }
}
puts "scan swap: $swapped flops swapped, [expr {[llength $kept] / 2}] reset synchronizer flops kept"
if {[llength $unscanned]} {
  error "flops without a scan twin: [join $unscanned {, }]"
}
