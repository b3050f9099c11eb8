-F rtl_video.f
tb_vin_framing.sv
