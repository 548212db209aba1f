rtl/macro_models/fakeram7_256x32.v
rtl/macro_models/fakeram_256x64.v
rtl/macro_models/fakeregfile_128x64.v
rtl/macro_models/fakeregfile_32x46.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
