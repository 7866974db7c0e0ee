// Window read-back of one channel while acquisition is stopped. After the slot pipeline has
// drained, we send a header word and then slots 0 to L-1, each read through its macro's read
// port and shown as zero when its tag is clear. One read is in flight at a time, and the next
// is issued once the output register is empty, so dump_ready reaches no read address.

module window_dump (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cmd_dump,
  input  logic             cmd_dump_channel,
  input  logic [3:0]       window_log2,
  input  logic             pipe_empty,

  output logic             read_valid,
  output logic             read_channel,
  output logic [10:0]      read_slot,
  input  logic [3:0]       read_tags,
  input  logic [3:0][31:0] read_data_tgt,
  input  logic [3:0][31:0] read_data_ref,

  output logic             dumping,
  output logic             dump_valid,
  output logic [31:0]      dump_data,
  output logic             dump_first,
  output logic             dump_last,
  input  logic             dump_ready
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    READ
  } state_t;

  state_t      state;
  logic [3:0]  length_log2;
  logic [11:0] next_slot;
  logic [11:0] length;
  logic [2:0]  in_flight;
  logic [3:0]  group_tags;
  logic [2:1]  flight_tag;
  logic [1:0]  flight_lane [3];
  logic [2:0]  flight_final;
  logic        arrive;
  logic [31:0] arrive_data;
  logic [31:0] lane_data;

  assign length     = 12'd1 << length_log2;
  assign arrive     = in_flight[2];
  assign read_valid = state == READ && next_slot != length && in_flight == 3'b000 && !dump_valid;
  assign read_slot  = next_slot[10:0];

  // read data of the addressed lane
  assign lane_data   = read_channel ? read_data_ref[flight_lane[2]] : read_data_tgt[flight_lane[2]];
  assign arrive_data = flight_tag[2] ? lane_data : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      length_log2  <= 4'd0;
      read_channel <= 1'b0;
      next_slot    <= 12'd0;
      in_flight    <= 3'b000;
      group_tags   <= 4'b0000;
      flight_tag   <= 2'b00;
      flight_final <= 3'b000;
      flight_lane  <= '{default: 2'd0};
      dumping      <= 1'b0;
      dump_valid   <= 1'b0;
      dump_data    <= 32'd0;
      dump_first   <= 1'b0;
      dump_last    <= 1'b0;
    end else begin
      in_flight      <= {in_flight[1:0], read_valid};
      // The tag groups are registered before the lane is picked, to keep the tag read path, which
      // starts at the mapper, as short as the arbiter's own.
      group_tags     <= read_tags;
      flight_tag[1]  <= group_tags[flight_lane[0]];
      flight_tag[2]  <= flight_tag[1];
      flight_final   <= {flight_final[1:0], next_slot == length - 12'd1};
      flight_lane[0] <= next_slot[1:0];
      flight_lane[1] <= flight_lane[0];
      flight_lane[2] <= flight_lane[1];

      if (read_valid)
        next_slot <= next_slot + 12'd1;

      if (dump_valid && dump_ready)
        dump_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (cmd_dump) begin
            state        <= DRAIN;
            length_log2  <= window_log2;
            read_channel <= cmd_dump_channel;
            dumping      <= 1'b1;
          end
        end

        // header once the last writes have reached the macros
        DRAIN: begin
          if (pipe_empty) begin
            state      <= READ;
            next_slot  <= 12'd0;
            dump_valid <= 1'b1;
            dump_data  <= {4'hA, read_channel, 11'd0, 4'd0, length};
            dump_first <= 1'b1;
            dump_last  <= 1'b0;
          end
        end

        READ: begin
          if (arrive) begin
            dump_valid <= 1'b1;
            dump_data  <= arrive_data;
            dump_first <= 1'b0;
            dump_last  <= flight_final[2];
          end
          if (dump_valid && dump_ready && dump_last) begin
            state   <= IDLE;
            dumping <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
