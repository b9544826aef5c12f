# usage: ROUTED_DB=build/rdp/6_final.odb openroad -no_init -no_splash -exit scripts/hold_cells.tcl
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# hold cells in the chains that drive macro inputs, walked back from each input
set seen {}
proc walk {iterm} {
  global seen
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set inst [$other getInst]
    set name [$inst getName]
    if {([string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match hold* $name]) &&
        ![dict exists $seen $name]} {
      dict set seen $name 1
      walk [$inst findITerm A]
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      walk $iterm
    }
  }
}

set total 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr total
  }
}
puts "hold cells on macro inputs [dict size $seen]"
puts "hold cells in all $total"
