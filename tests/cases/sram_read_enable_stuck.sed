# Hold the enable of tile 2's second read stage at 1, so that its SRAM reads on every edge
s/assign stage_q\.stage2_read = stage2_read_q;/assign stage_q.stage2_read = (tile == 2) ? {1'b1, stage2_read_q[25:0]} : stage2_read_q;/
