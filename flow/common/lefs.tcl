set kit $::env(KIT)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeregfile_64x64 fakeram7_256x32} {
  read_lef $kit/lef/$memory.lef
}
