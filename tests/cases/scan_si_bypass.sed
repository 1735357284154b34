/^ SDFH[^ ]* \\u_link_side\.tx_data\[3\]\$_DFFE_PP_ /{
  :instance
  /;$/!{
    N
    b instance
  }
  s/\.QN(\([^)]*\))\(.*\)\.SI(\([^)]*\)));$/.QN(scan_bypass_open)\2.SI(\3));\n BUFx2_ASAP7_75t_L scan_bypass (.A(\3),\n    .Y(\1));/
}
