-F rtl_video.f
dei_video_ref_pkg.sv
tb_video_cases.sv
