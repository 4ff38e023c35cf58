s/|| (skip_byte == 8'h9C);/|| ((skip_byte \& 8'hFD) == 8'h9C);/
