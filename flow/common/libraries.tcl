set kit $::env(KIT)

source $kit/liberty_suppressions.tcl

# slow and fast corners, each with the typical-only memory views
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz
  }
  foreach memory {fakeregfile_64x64 fakeram7_256x32} {
    read_liberty -corner $corner $kit/lib/NLDM/$memory.lib
  }
}
