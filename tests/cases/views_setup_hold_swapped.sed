# Swap the setup and hold arcs of one tile input
/^ *pin("ctrl_i\[383\]")/,/^ *pin(/{
  s/timing_type : setup_rising/timing_type : SWAPPED/
  s/timing_type : hold_rising/timing_type : setup_rising/
  s/timing_type : SWAPPED/timing_type : hold_rising/
}
