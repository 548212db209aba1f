set utilization 0.63
set aspect_ratio 4.0
set channel_width 8.64
set macro_halo 0.54
