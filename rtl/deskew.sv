// Bonded-mode deskew of the four lanes and reassembly of the OTU3 block stream.

module deskew #(
  parameter int POP_LATENCY = 1  // core cycles from pop_allow to the popped word
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             bonded,
  input  logic [3:0]       in_valid,
  input  logic [3:0][45:0] in_word,
  output logic [3:0]       pop_allow,
  output logic             out_valid,
  output logic [127:0]     out_block,
  output logic [9:0]       out_pos,
  output logic             out_frame_start,
  output logic             aligned,
  output logic             realign_pulse,
  output logic [7:0]       realign_count,
  output logic [3:0][1:0]  lane_m
);

  // MODE
  logic bonded_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bonded_q <= 1'b0;
    end else begin
      bonded_q <= bonded;
    end
  end

  // LANE QUEUES
  logic             flush;
  logic             plan;
  logic             read;
  logic [3:0]       held;
  logic [3:0]       available;
  logic [3:0]       boundary_next;
  logic [3:0][1:0]  boundary_number;
  logic [3:0]       lane_known;
  logic [3:0]       lost;
  logic [3:0][31:0] read_data;

  for (genvar n = 0; n < 4; n++) begin : lane_gen
    deskew_queue queue (
      .clk             (clk),
      .rst             (rst),
      .bonded          (bonded_q),
      .flush           (flush),
      .in_valid        (in_valid[n]),
      .in_word         (in_word[n]),
      .plan            (plan),
      .read            (read),
      .held            (held[n]),
      .available       (available[n]),
      .boundary_next   (boundary_next[n]),
      .boundary_number (boundary_number[n]),
      .lane_known      (lane_known[n]),
      .lane_number     (lane_m[n]),
      .lost            (lost[n]),
      .read_data       (read_data[n])
    );
  end

  // LOCKSTEP CONTROL
  // A read is decided at most every other cycle, from queue flags that are exact after the previous one.
  logic                 reading;
  logic [9:0]           word_count;     // lane word within the OTU3 frame
  logic [1:0]           frame_number;
  logic [POP_LATENCY:0] slot;
  logic                 lanes_distinct;
  logic                 start;
  logic                 boundaries_match;
  logic                 ready;
  logic                 decide;
  logic                 realign;

  assign lanes_distinct = lane_m[0] != lane_m[1] && lane_m[0] != lane_m[2] && lane_m[0] != lane_m[3]
                       && lane_m[1] != lane_m[2] && lane_m[1] != lane_m[3] && lane_m[2] != lane_m[3];
  assign start = bonded_q && !flush && !reading && (&held) && (&lane_known) && lanes_distinct;

  always_comb begin
    boundaries_match = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (!boundary_next[n] || boundary_number[n] != frame_number) begin
        boundaries_match = 1'b0;
      end
    end
  end

  // Every frame boundary is checked on all four lanes before its word is read.
  assign ready = reading && !slot[0] && !(|lost) && (&available);
  assign decide = ready && (word_count != 10'd0 || boundaries_match);
  assign realign = reading && ((|lost) || (ready && word_count == 10'd0 && !boundaries_match));

  always_ff @(posedge clk) begin
    if (rst || realign || !bonded_q) begin
      reading <= 1'b0;
      word_count <= 10'd0;
      frame_number <= 2'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end
      if (decide) begin
        if (word_count == 10'd1019) begin
          word_count <= 10'd0;
          frame_number <= frame_number + 2'd1;
        end else begin
          word_count <= word_count + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b1;
      realign_pulse <= 1'b0;
      realign_count <= 8'd0;
    end else begin
      flush <= realign || !bonded_q;
      realign_pulse <= realign;
      if (realign) begin
        realign_count <= realign_count + 8'd1;
      end
    end
  end

  // READ SLOTS
  // The planned read holds back the elastic-buffer pop whose word would meet it at the SRAM port.
  always_ff @(posedge clk) begin
    if (rst || realign || !bonded_q) begin
      slot <= '0;
    end else begin
      slot <= (slot << 1) | (POP_LATENCY + 1)'(decide);
    end
  end

  assign plan = slot[0];
  assign read = slot[POP_LATENCY];
  assign pop_allow = bonded_q ? {4{!slot[0]}} : 4'b1111;

  // REASSEMBLY
  reassembly turn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .flush           (flush),
    .start           (start),
    .lane_number     (lane_m),
    .read            (read),
    .read_data       (read_data),
    .out_valid       (out_valid),
    .out_block       (out_block),
    .out_pos         (out_pos),
    .out_frame_start (out_frame_start),
    .aligned         (aligned)
  );

endmodule
