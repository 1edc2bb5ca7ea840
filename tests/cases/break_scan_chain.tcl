# Scan chain cut in the middle

# Disconnect the scan input of the flop that the first scan flop of chain 3 feeds
read_db $::env(INPUT)
set block [ord::get_db_block]
set cut ""
foreach iterm [[$block findNet scan_in_3] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set net [[[$iterm getInst] findITerm QN] getNet]
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set cut $load
      }
    }
  }
}
if {$cut eq ""} {
  error "break_scan_chain: no second flop found on chain 3"
}
puts "break_scan_chain: disconnecting [[$cut getInst] getName]/SI"
$cut disconnect
write_db $::env(OUTPUT)
puts "break_scan_chain: wrote $::env(OUTPUT)"
