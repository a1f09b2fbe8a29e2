# file: frc_miss_filters.sv
# the same line written with hexadecimal constants, the same function: no test can catch it, so the check must
# report it as survived
190s/^      rare_new = {update_window, 12'd1, 12'd0};$/      rare_new = {update_window, 12'h001, 12'h000};/
