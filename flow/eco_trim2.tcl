# The second trim is the first one's script on the first trim's database. The first trim's own
# new nets are timed without wires until they are routed, and in run signoff-3 its slew buffers
# left hold 2.6 ps short at FF on one endpoint; this round works on its extraction.
# The names of the first round's inputs and outputs are mapped to this round's: the database
# it reads and writes, its plans, its reports and the names of its delay cells.
set script [open $::env(FLOW_DIR)/eco_trim.tcl]
set text [read $script]
close $script
set names {
  {read_stage 6_eco} {read_stage 6_trim}
  {$build/6_eco.spef} {$build/6_trim.spef}
  {6_trim_timing.rpt} {6_trim2_timing.rpt}
  {trim_plan_} {trim2_plan_}
  {hold_trim} {hold_trim2}
  {6_trim_drc.rpt} {6_trim2_drc.rpt}
  {write_stage 6_trim} {write_stage 6_trim2}
  {ECO routed, extracted:} {first trim routed, extracted:}
}
foreach {from to} $names {
  if {[string first $from $text] < 0} {
    error "eco_trim2: eco_trim.tcl no longer holds '$from'"
  }
}
eval [string map $names $text]
