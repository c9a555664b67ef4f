// One ring stage of the stop: slot register, take-off, injection and reservation.
module stop_ring
  import bf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STOP_W-1:0]    local_id,
  input  logic [5:0]           starve_limit,

  // LINKS
  input  logic                 in_valid,
  input  logic [FLIT_W-1:0]    in_flit,
  input  logic [MSG_W-1:0]     in_msg,
  input  logic [RSV_W-1:0]     in_rsv,
  input  logic [RSV_W-1:0]     in_mrsv,
  output logic                 out_valid,
  output logic [FLIT_W-1:0]    out_flit,
  output logic [MSG_W-1:0]     out_msg,
  output logic [RSV_W-1:0]     out_rsv,
  output logic [RSV_W-1:0]     out_mrsv,

  // STAGED FLIT AND MESSAGE
  input  logic                 stage_valid,
  input  logic [PAYLOAD_W-1:0] stage_payload,
  input  logic [STOP_W-1:0]    stage_dest,
  input  logic                 stage_class,
  input  logic [SEQ_W-1:0]     stage_seq,
  output logic                 stage_taken,
  input  logic                 msg_stage_valid,
  input  logic [MSG_W-1:0]     msg_stage,
  output logic                 msg_stage_taken,

  // HEADER FIELDS WRITTEN BY THIS STOP
  input  logic [OCC_W-1:0]     occ,
  input  logic [RELAY_W-1:0]   relay,

  // TAKE-OFF
  output logic                 slot_match,
  output logic [FLIT_W-1:0]    slot_flit,
  output logic [8:0]           slot_order_key,  // {src, class, seq}
  input  logic                 slot_take,
  input  logic                 free_two,
  output logic                 slot_valid,
  output logic                 msg_arrive,
  output logic [MSG_W-1:0]     slot_msg,
  output logic                 bounce
);

  logic                 slot_reserved;
  logic                 slot_mreserved;
  logic [STOP_W-1:0]    slot_rsv;  // holder
  logic [STOP_W-1:0]    slot_mrsv;
  logic [KIND_W-1:0]    slot_kind;
  logic                 slot_free;
  logic                 rsv_open;
  logic                 rsv_own;
  logic                 msg_free;
  logic                 mrsv_open;
  logic                 mrsv_own;

  logic [5:0]           wait_count;
  logic                 starving;
  logic                 mark_out;
  logic                 mark;
  logic                 unmark;
  logic [5:0]           msg_wait_count;
  logic                 msg_starving;
  logic                 msg_mark_out;
  logic                 msg_mark;
  logic                 msg_unmark;

  // SLOT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_kind <= KIND_NONE;
    end else begin
      slot_valid <= in_valid;
      slot_kind <= in_msg[M_KIND +: KIND_W];
    end
  end

  // The reserved bits have no reset, which keeps the reset gate off the hop. A stop in reset drives
  // them low instead, and the ring reset lasts far longer than one loop.
  always_ff @(posedge clk) begin
    slot_reserved <= in_rsv[RSV_W-1];
    slot_mreserved <= in_mrsv[RSV_W-1];
  end

  // The in-order test reads its own copy of src, class and seq, which keeps the buffer and eject loads off the valid path.
  always_ff @(posedge clk) begin
    slot_flit <= in_flit;
    slot_order_key <= {in_flit[F_SRC +: STOP_W], in_flit[F_CLASS], in_flit[F_SEQ +: SEQ_W]};
    slot_msg[M_KIND-1:0] <= in_msg[M_KIND-1:0];
    slot_rsv <= in_rsv[STOP_W-1:0];
    slot_mrsv <= in_mrsv[STOP_W-1:0];
  end

  assign slot_msg[M_KIND +: KIND_W] = slot_kind;

  // DATA HALF
  assign slot_match = slot_valid && slot_flit[F_DEST +: STOP_W] == local_id;
  assign rsv_own = slot_reserved && slot_rsv == local_id;
  assign rsv_open = !slot_reserved || rsv_own;
  assign slot_free = !slot_valid || (slot_match && free_two);
  assign stage_taken = stage_valid && slot_free && rsv_open;

  // The flit select is the free test alone. A free slot that takes no flit leaves empty, so its data is never read.
  assign out_valid = stage_taken || (slot_valid && !slot_take);
  assign out_flit[PAYLOAD_W-1:0] = slot_free ? stage_payload : slot_flit[PAYLOAD_W-1:0];
  assign out_flit[F_DEST +: STOP_W] = slot_free ? stage_dest : slot_flit[F_DEST +: STOP_W];
  assign out_flit[F_SRC +: STOP_W] = slot_free ? local_id : slot_flit[F_SRC +: STOP_W];
  assign out_flit[F_CLASS] = slot_free ? stage_class : slot_flit[F_CLASS];
  assign out_flit[F_SEQ +: SEQ_W] = slot_free ? stage_seq : slot_flit[F_SEQ +: SEQ_W];
  assign out_flit[F_OCC +: OCC_W] = occ;
  assign out_flit[F_RELAY +: RELAY_W] = relay;

  // DATA RESERVATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      starving <= 1'b0;
    end else if (!stage_valid || stage_taken) begin
      wait_count <= '0;
      starving <= 1'b0;
    end else begin
      if (wait_count != 6'h3F) begin
        wait_count <= wait_count + 1'b1;
      end
      starving <= 7'(wait_count) + 7'd1 >= 7'(starve_limit);
    end
  end

  assign mark = starving && !mark_out && slot_valid && !slot_match && !slot_reserved;
  assign unmark = rsv_own && slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_out <= 1'b0;
    end else if (mark) begin
      mark_out <= 1'b1;
    end else if (unmark) begin
      mark_out <= 1'b0;
    end
  end

  always_comb begin
    if (mark) begin
      out_rsv = {1'b1, local_id};
    end else if (unmark) begin
      out_rsv = '0;
    end else begin
      out_rsv = {slot_reserved && rst_n, slot_rsv};
    end
  end

  // MESSAGE HALF
  assign msg_arrive = slot_kind != KIND_NONE && slot_msg[M_TO +: STOP_W] == local_id;
  assign msg_free = slot_kind == KIND_NONE || msg_arrive;
  assign mrsv_own = slot_mreserved && slot_mrsv == local_id;
  assign mrsv_open = !slot_mreserved || mrsv_own;
  assign msg_stage_taken = msg_stage_valid && msg_free && mrsv_open;

  always_comb begin
    out_msg[M_KIND-1:0] = msg_free ? msg_stage[M_KIND-1:0] : slot_msg[M_KIND-1:0];
    if (msg_stage_taken) begin
      out_msg[M_KIND +: KIND_W] = msg_stage[M_KIND +: KIND_W];
    end else if (msg_free) begin
      out_msg[M_KIND +: KIND_W] = KIND_NONE;
    end else begin
      out_msg[M_KIND +: KIND_W] = slot_kind;
    end
  end

  // MESSAGE RESERVATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_wait_count <= '0;
      msg_starving <= 1'b0;
    end else if (!msg_stage_valid || msg_stage_taken) begin
      msg_wait_count <= '0;
      msg_starving <= 1'b0;
    end else begin
      if (msg_wait_count != 6'h3F) begin
        msg_wait_count <= msg_wait_count + 1'b1;
      end
      msg_starving <= 7'(msg_wait_count) + 7'd1 >= 7'(starve_limit);
    end
  end

  assign msg_mark = msg_starving && !msg_mark_out && !msg_free && !slot_mreserved;
  assign msg_unmark = mrsv_own && msg_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_mark_out <= 1'b0;
    end else if (msg_mark) begin
      msg_mark_out <= 1'b1;
    end else if (msg_unmark) begin
      msg_mark_out <= 1'b0;
    end
  end

  always_comb begin
    if (msg_mark) begin
      out_mrsv = {1'b1, local_id};
    end else if (msg_unmark) begin
      out_mrsv = '0;
    end else begin
      out_mrsv = {slot_mreserved && rst_n, slot_mrsv};
    end
  end

  // BOUNCE EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bounce <= 1'b0;
    end else begin
      bounce <= slot_match && !slot_take;
    end
  end

endmodule
