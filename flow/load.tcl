set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# slow corner timing: setup is closed at SS, 0.63 V, 100 C
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The constraints name an RVT buffer as the port driver. Its cells have no
# LEF here, so OpenROAD marks them dont-use.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
