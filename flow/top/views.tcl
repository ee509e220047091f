set platform $::env(FLOW_HOME)/platforms/asap7
set slice_views $::env(SLICE_VIEWS)

# LIBERTY AT SS
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $slice_views/lfnst_slice_slow.lib

# WIRE RC
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power-grid
# analysis. Take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
