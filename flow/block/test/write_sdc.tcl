# Reads the block SDC on a database and writes it back as OpenSTA sees it
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach sram $::env(BLOCK_SRAMS) {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
}
read_db $::env(BLOCK_DB)
read_sdc $::env(BLOCK_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
