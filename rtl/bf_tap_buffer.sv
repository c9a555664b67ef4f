// Buffer that takes a side load off a clock or clock-starting net.
module bf_tap_buffer (
  input  logic source,
  output logic tap
);

  (* keep = "true", dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_tap_buf (
    .A (source),
    .Y (tap)
  );

endmodule
