# Read-address buffers of the first SRAM macro found take the smallest buffer
set weak [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match addr1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] swapMaster $weak
      }
    }
  }
  break
}
