set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $::env(SWAP_START_DB)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The new partition's abstract has the old one's outline, pins and
# obstructions, so every instance changes master in place and no wire moves.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SWAP_TO)]
if {$master eq "NULL"} {
  error "swap: no master $::env(SWAP_TO)"
}
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SWAP_FROM)} continue
  if {![$inst swapMaster $master]} {
    error "swap: [$inst getName] cannot take $::env(SWAP_TO)"
  }
  puts "swap: [$inst getName] $::env(SWAP_FROM) -> $::env(SWAP_TO)"
  incr swapped
}
if {$swapped == 0} {
  error "swap: no instance of $::env(SWAP_FROM)"
}

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
write_verilog $results/5_2_route.v
