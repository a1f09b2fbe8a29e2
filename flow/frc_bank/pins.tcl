# every bank pin faces the spine
set_io_pin_constraint -direction input -region left:*
set_io_pin_constraint -direction output -region left:*
