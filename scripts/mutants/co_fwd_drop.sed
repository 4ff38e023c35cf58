s/cnt_co_fwd_drop   <= (fwd_take & ~fwd_write)/cnt_co_fwd_drop   <= (1'b0 \& ~fwd_write)/
