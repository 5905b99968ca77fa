read_db $::env(CUT_INPUT_DB)
set macro [[ord::get_db_block] findInst $::env(CUT_MACRO)]
if {$macro eq "NULL"} {
  puts "no instance $::env(CUT_MACRO)"
  exit 1
}

# Every read data pin leaves its net, so no path runs through them
set cut 0
foreach iterm [$macro getITerms] {
  if {[string match "$::env(SRAM_OUTPUT_PIN)\\\[*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr cut
  }
}
if {$cut == 0} {
  puts "$::env(CUT_MACRO) has no connected $::env(SRAM_OUTPUT_PIN) pin"
  exit 1
}
puts "cut $cut $::env(SRAM_OUTPUT_PIN) pins of $::env(CUT_MACRO)"
write_db $::env(CUT_OUTPUT_DB)
