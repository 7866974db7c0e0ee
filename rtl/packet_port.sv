// Packet port: input parser, read responses and the output formatter from the result FIFO.
// Every pin is registered. An input word is taken at most every other cycle, so the parser
// always knows the state that the next word will meet before it raises ready. Output packets
// never interleave: a read response waits for the next packet boundary and then goes ahead
// of FIFO packets, FIFO words met at a boundary without a packet start are dropped (after
// a sys reset), and a FIFO packet cut off by a core reset is closed with the abort word.
// Both resets reach the port at sys_clk edges. The parser's reset follows the formatter's by
// one edge, and a register access waits in the parser while the core is not ready.
module packet_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        parse_rst_n,
  input  logic        core_rst_n,
  input  logic        core_ready,

  // packet pins
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_last,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_last,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,

  // register access
  output logic        reg_wr_en,
  output logic        reg_rd_en,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wr_data,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_wr_ready,
  input  logic        reg_rd_ready,
  output logic        bad_packet,

  // result FIFO, read side
  input  logic        fifo_rd_valid,
  input  logic [33:0] fifo_rd_data,
  output logic        fifo_rd_en
);

  localparam logic [3:0]  OP_WRITE    = 4'h1;
  localparam logic [3:0]  OP_READ     = 4'h2;
  localparam logic [3:0]  OP_RESPONSE = 4'h9;
  localparam logic [31:0] ABORT_WORD  = 32'hE000_0000;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_READ,
    PARSE_WRITE,
    PARSE_DISCARD
  } parse_state_t;

  parse_state_t parse_state_q;
  parse_state_t parse_state_next;

  logic [31:0] in_data_q;
  logic        in_last_q;
  logic        in_valid_q;
  logic        in_ready_q;
  logic        in_shown_q;
  logic        in_taken;
  logic        ready_rst_n;
  logic        ready_next;
  logic [7:0]  addr_q;
  logic        settle_q;
  logic        access_now;
  logic        access_later;
  logic        read_later;
  logic        waiting_next;

  logic        header_write;
  logic        header_read;

  logic        response_pending_q;
  logic        response_active_q;
  logic [7:0]  response_addr_q;
  logic [31:0] response_data_q;
  logic        response_pending_next;

  logic        port_active_q;
  logic        core_active_q;
  logic        fifo_packet_q;
  logic        abort_pending_q;
  logic        out_advance;

  // input pins
  // The data word loads only while ready is shown, so a write's data stays put while the write
  // waits for the core.
  always_ff @(posedge clk or negedge parse_rst_n) begin
    if (!parse_rst_n) begin
      in_data_q  <= '0;
      in_last_q  <= 1'b0;
      in_valid_q <= 1'b0;
      in_shown_q <= 1'b0;
    end else begin
      if (in_ready_q) begin
        in_data_q <= pkt_in_data;
      end
      in_last_q  <= pkt_in_last;
      in_valid_q <= pkt_in_valid;
      in_shown_q <= in_ready_q;
    end
  end

  assign in_taken = in_valid_q && in_shown_q;

  // parser
  assign header_write = in_data_q[31:28] == OP_WRITE && in_data_q[27:8] == '0 && !in_last_q;
  assign header_read  = in_data_q[31:28] == OP_READ && in_data_q[27:8] == '0 && in_last_q;

  // A completed access waits a cycle before it goes to the registers, so that a core reset whose
  // pin fell before the access's last word was taken has reached the sys side by then and holds
  // the access until the core is ready again. While the port's own reset is asserted a write goes
  // at once, ahead of the parser's reset, and a read, whose response would be lost, waits.
  assign access_now   = core_ready && !port_active_q;
  assign access_later = core_ready && (!settle_q || !port_active_q);
  assign read_later   = core_ready && !settle_q && port_active_q;

  always_comb begin
    parse_state_next = parse_state_q;
    reg_wr_en        = 1'b0;
    reg_rd_en        = 1'b0;
    reg_addr         = in_data_q[7:0];
    bad_packet       = 1'b0;

    if (parse_state_q == PARSE_READ) begin
      reg_addr = addr_q;
      if (reg_rd_ready && read_later) begin
        reg_rd_en        = 1'b1;
        parse_state_next = PARSE_HEADER;
      end
    end else if (parse_state_q == PARSE_WRITE) begin
      reg_addr = addr_q;
      if (reg_wr_ready && access_later) begin
        reg_wr_en        = 1'b1;
        parse_state_next = PARSE_HEADER;
      end
    end else if (in_taken) begin
      case (parse_state_q)
        PARSE_HEADER: begin
          if (header_write) begin
            parse_state_next = PARSE_DATA;
          end else if (header_read) begin
            parse_state_next = PARSE_READ;
          end else begin
            bad_packet       = 1'b1;
            parse_state_next = in_last_q ? PARSE_HEADER : PARSE_DISCARD;
          end
        end
        PARSE_DATA: begin
          reg_addr = addr_q;
          if (in_last_q) begin
            reg_wr_en        = reg_wr_ready && access_now;
            parse_state_next = reg_wr_en ? PARSE_HEADER : PARSE_WRITE;
          end else begin
            bad_packet       = 1'b1;
            parse_state_next = PARSE_DISCARD;
          end
        end
        default: begin
          parse_state_next = in_last_q ? PARSE_HEADER : PARSE_DISCARD;
        end
      endcase
    end
  end

  assign reg_wr_data = in_data_q;

  assign waiting_next = (parse_state_next == PARSE_READ) || (parse_state_next == PARSE_WRITE);

  always_ff @(posedge clk or negedge parse_rst_n) begin
    if (!parse_rst_n) begin
      parse_state_q <= PARSE_HEADER;
      addr_q        <= '0;
      settle_q      <= 1'b0;
    end else begin
      parse_state_q <= parse_state_next;
      settle_q      <= waiting_next && (parse_state_q != PARSE_READ) && (parse_state_q != PARSE_WRITE);
      if (in_taken && parse_state_q == PARSE_HEADER) begin
        addr_q <= in_data_q[7:0];
      end
    end
  end

  // Ready stays low for a cycle after it was shown, and a header is taken only with a
  // free response buffer and a write's data word only when the registers can take it.
  always_comb begin
    case (parse_state_next)
      PARSE_HEADER: ready_next = !response_pending_next;
      PARSE_DATA:   ready_next = reg_wr_ready;
      PARSE_READ:   ready_next = 1'b0;
      PARSE_WRITE:  ready_next = 1'b0;
      default:      ready_next = 1'b1;
    endcase
    ready_next = ready_next && !in_ready_q && core_ready;
  end

  // A core reset clears ready at the edge where it reaches the port, because the registers behind
  // it are in reset from then on.
  assign ready_rst_n = rst_n & core_rst_n;

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ready_next;
    end
  end

  assign pkt_in_ready = in_ready_q;

  // read response buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending_q <= 1'b0;
      response_addr_q    <= '0;
      response_data_q    <= '0;
    end else begin
      response_pending_q <= response_pending_next;
      if (reg_rd_en) begin
        response_addr_q <= reg_addr;
        response_data_q <= reg_rd_data;
      end
    end
  end

  // The FIFO is read only while the port's reset is released, and a packet is aborted only for a
  // core reset. Each flag falls with its reset and rises one edge after the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_active_q <= 1'b0;
    end else begin
      port_active_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_active_q <= 1'b0;
    end else begin
      core_active_q <= 1'b1;
    end
  end

  // formatter
  assign out_advance = !pkt_out_valid || pkt_out_ready;

  always_comb begin
    response_pending_next = response_pending_q || reg_rd_en;
    fifo_rd_en            = 1'b0;

    if (out_advance && !abort_pending_q) begin
      if (response_active_q) begin
        response_pending_next = 1'b0;
      end else if (fifo_packet_q || !response_pending_q) begin
        fifo_rd_en = fifo_rd_valid && port_active_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_out_data      <= '0;
      pkt_out_last      <= 1'b0;
      pkt_out_valid     <= 1'b0;
      response_active_q <= 1'b0;
      fifo_packet_q     <= 1'b0;
      abort_pending_q   <= 1'b0;
    end else begin
      if (fifo_packet_q && !core_active_q) begin
        abort_pending_q <= 1'b1;
        fifo_packet_q   <= 1'b0;
      end

      if (out_advance) begin
        pkt_out_valid <= 1'b0;

        if (abort_pending_q) begin
          pkt_out_data    <= ABORT_WORD;
          pkt_out_last    <= 1'b1;
          pkt_out_valid   <= 1'b1;
          abort_pending_q <= 1'b0;
        end else if (response_active_q) begin
          pkt_out_data      <= response_data_q;
          pkt_out_last      <= 1'b1;
          pkt_out_valid     <= 1'b1;
          response_active_q <= 1'b0;
        end else if (fifo_packet_q) begin
          if (fifo_rd_en) begin
            pkt_out_data  <= fifo_rd_data[31:0];
            pkt_out_last  <= fifo_rd_data[32];
            pkt_out_valid <= 1'b1;
            fifo_packet_q <= !fifo_rd_data[32];
          end
        end else if (response_pending_q) begin
          pkt_out_data      <= {OP_RESPONSE, 20'd0, response_addr_q};
          pkt_out_last      <= 1'b0;
          pkt_out_valid     <= 1'b1;
          response_active_q <= 1'b1;
        end else if (fifo_rd_en && fifo_rd_data[33]) begin
          pkt_out_data  <= fifo_rd_data[31:0];
          pkt_out_last  <= fifo_rd_data[32];
          pkt_out_valid <= 1'b1;
          fifo_packet_q <= !fifo_rd_data[32];
        end
      end
    end
  end

endmodule
