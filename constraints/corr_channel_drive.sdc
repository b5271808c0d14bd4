# corr_channel: what drives and loads the partition pins
# Kept apart from the mode files, since the partition's timing views must be written without a driving cell.

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
