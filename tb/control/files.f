rtl/dei_pkg.sv
rtl/top/dei_toggle_settle.sv
rtl/top/dei_toggle_send.sv
rtl/top/dei_toggle_receive.sv
rtl/top/dei_control.sv
tb/control/tb_dei_control.sv
