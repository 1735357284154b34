/^ SDFH[^ ]* \\u_checker\.stage_data\[5\]\$_DFFE_PP_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
