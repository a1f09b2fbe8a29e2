# file: frc_miss_filters.sv
# an update to a rare-port word two or more windows old sets the current count to 0 instead of 1
190s/^      rare_new = {update_window, 12'd1, 12'd0};$/      rare_new = {update_window, 12'd0, 12'd0};/
