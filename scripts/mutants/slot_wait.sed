s/slot_wait\[slot\] <= wait_final;/slot_wait[slot] <= (slot == 13) ? {wait_final[5:1], 1'b0} : wait_final;/
