# Every clock buffer of band channel 3 is derated to 1.7 times its delay, which puts the
# registers of that band channel over 100 ps after those of the other partitions.
set clock_buffers [get_cells {u_band3/clkbuf_* u_band3/delaybuf_*}]
set_timing_derate -early 1.7 -cell_delay $clock_buffers
set_timing_derate -late 1.7 -cell_delay $clock_buffers
