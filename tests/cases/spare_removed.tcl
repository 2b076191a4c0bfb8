# A spare level's database with one spare cell taken out; the spare map must
# stop on its counts.
read_db $::env(BAD_DB)
set inst [[ord::get_db_block] findInst $::env(BAD_SPARE)]
if {$inst eq "NULL"} {
  puts "no spare $::env(BAD_SPARE) in $::env(BAD_DB)"
  exit 1
}
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
write_db $::env(BAD_OUT)
puts "bad input: $::env(BAD_SPARE) removed in $::env(BAD_OUT)"
