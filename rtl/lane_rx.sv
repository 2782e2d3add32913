// Lane receive path from the pins to the elastic buffer word, with lane status.

module lane_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] data_in,
  input  logic        enable,
  input  logic        bonded,
  input  logic        core_in_reset,
  input  logic        eb_overflow,
  output logic        word_valid,
  output logic [45:0] word,           // frame start, in frame, position, data
  input  logic [1:0]  stat_addr,
  output logic [7:0]  stat_data
);

  localparam logic [1:0] LANE_STATUS = 2'd0;
  localparam logic [1:0] OOF_COUNT = 2'd1;
  localparam logic [1:0] FAS_ERR_COUNT = 2'd2;

  // INPUT REGISTER
  logic [31:0] data_reg;
  logic        data_valid;

  always_ff @(posedge clk) begin
    data_reg <= data_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= 1'b1;
    end
  end

  // FRAMER
  logic        framed_valid;
  logic [31:0] framed_data;
  logic [11:0] framed_pos;
  logic        framed_in_frame;
  logic        framed_frame_start;
  logic        in_frame;
  logic        lof;
  logic        oof_event;
  logic        fas_error;

  lane_framer u_framer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (data_valid),
    .in_data         (data_reg),
    .out_valid       (framed_valid),
    .out_data        (framed_data),
    .out_pos         (framed_pos),
    .out_in_frame    (framed_in_frame),
    .out_frame_start (framed_frame_start),
    .in_frame        (in_frame),
    .lof             (lof),
    .oof_event       (oof_event),
    .fas_error       (fas_error)
  );

  // DESCRAMBLER
  logic        clear_valid;
  logic [31:0] clear_data;
  logic [11:0] clear_pos;
  logic        clear_in_frame;
  logic        clear_frame_start;

  lane_descrambler u_descrambler (
    .clk             (clk),
    .rst             (rst),
    .bonded          (bonded),
    .in_valid        (framed_valid),
    .in_data         (framed_data),
    .in_pos          (framed_pos),
    .in_in_frame     (framed_in_frame),
    .in_frame_start  (framed_frame_start),
    .out_valid       (clear_valid),
    .out_data        (clear_data),
    .out_pos         (clear_pos),
    .out_in_frame    (clear_in_frame),
    .out_frame_start (clear_frame_start)
  );

  // BUFFER WORD
  always_ff @(posedge clk) begin
    word <= {clear_frame_start, clear_in_frame, clear_pos, clear_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= clear_valid && enable && !core_in_reset;
    end
  end

  // STATUS COUNTERS
  logic [7:0] oof_count;
  logic [7:0] fas_error_count;
  logic [7:0] overflow_count;
  logic [1:0] lane_m;             // logical lane, MFAS bits 1:0
  logic       mfas_load;
  logic       status_load;
  logic       status_clk;

  assign mfas_load = clear_valid && clear_in_frame && clear_pos == 12'd1;
  assign status_load = rst || oof_event || fas_error || eb_overflow || mfas_load;

  clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_load),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      oof_count <= '0;
      fas_error_count <= '0;
      overflow_count <= '0;
      lane_m <= '0;
    end else begin
      if (oof_event) begin
        oof_count <= oof_count + 8'd1;
      end

      if (fas_error) begin
        fas_error_count <= fas_error_count + 8'd1;
      end

      if (eb_overflow) begin
        overflow_count <= overflow_count + 8'd1;
      end

      if (mfas_load) begin
        lane_m <= clear_data[9:8];
      end
    end
  end

  // STATUS READ
  always_comb begin
    case (stat_addr)
      LANE_STATUS:   stat_data = {2'b00, lane_m, 1'b0, lof, !in_frame, in_frame};
      OOF_COUNT:     stat_data = oof_count;
      FAS_ERR_COUNT: stat_data = fas_error_count;
      default:       stat_data = overflow_count;
    endcase
  end

endmodule
