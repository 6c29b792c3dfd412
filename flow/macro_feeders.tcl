# the cells behind each sram input buffer, up to the first register or gate, are made RVT and
# kept from repair. repair can rebuild these chains, so this runs again after each repair step.
set block [ord::get_db_block]
set db [ord::get_db]
set feeders {}
set swapped 0
foreach buffer [$block getInsts] {
  if {![string match macro_input* [$buffer getName]]} continue
  set net [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} break
    set feeder [$driver getInst]
    set cell [[$feeder getMaster] getName]
    dict set feeders [$feeder getName] 1
    if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell -> stem]} {
      $feeder swapMaster [$db findMaster ${stem}R]
      incr swapped
    }
    if {![regexp {^(BUF|INV)} $cell]} break
    set net [[$feeder findITerm A] getNet]
  }
}
set_dont_touch [get_cells [dict keys $feeders]]
puts "macro feeders: [dict size $feeders] cells, $swapped swapped to RVT"
