s/e3_lookup <= e2_look && !e2_join && !e2_forward;/e3_lookup <= 1'b0 \&\& !e2_forward;/
