// AXI side of refill: read requests out on AR, beats into the crossing FIFO.
// Every burst is taken as the four beats that m_axi_arlen asks for, whatever
// m_axi_rlast says, so a misplaced last beat cannot shift the count. The AR
// register and the burst counts are reset by axi_rst_n alone, because a
// presented request must stay until accepted. While the core side of the
// crossing is down, and afterwards until every burst that was issued or
// presented before has ended, beats are accepted and dropped.
module ifu_axi_master (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_up,
  input  logic        request_valid,
  input  logic [26:0] request_line,
  output logic        request_pop,
  output logic        beat_push,
  output logic [65:0] beat_word,
  input  logic        beat_full,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [31:0] m_axi_araddr,
  output logic [0:0]  m_axi_arid,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic [3:0]  m_axi_arcache,
  output logic [2:0]  m_axi_arprot,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast
);

  logic        ar_valid;
  logic [26:0] ar_line;
  logic        ar_accept;
  logic        issue;
  logic        live;
  logic        beat_accept;
  logic        burst_end;
  logic [1:0]  beat_index;
  logic [2:0]  outstanding;
  logic [2:0]  outstanding_next;
  logic [2:0]  stale_bursts;
  logic        dropping;

  // AR channel
  assign issue = !ar_valid && request_valid && core_up;
  assign request_pop = issue;
  assign ar_accept = ar_valid && m_axi_arready;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ar_valid <= 1'b0;
      ar_line <= '0;
    end else if (issue) begin
      ar_valid <= 1'b1;
      ar_line <= request_line;
    end else if (ar_accept) begin
      ar_valid <= 1'b0;
    end
  end

  assign m_axi_arvalid = ar_valid;
  assign m_axi_araddr = {ar_line, 5'b0};
  assign m_axi_arid = 1'b0;
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd3;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'b0010;
  assign m_axi_arprot = 3'b100;

  // burst counts
  // Bursts return in order on one ID, so a running count of accepted beats
  // finds each burst's fourth beat.
  assign beat_accept = m_axi_rvalid && m_axi_rready;
  assign burst_end = beat_accept && beat_index == 2'd3;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      beat_index <= '0;
    end else if (beat_accept) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  always_comb begin
    outstanding_next = outstanding;
    if (ar_accept && !(burst_end && outstanding != '0)) begin
      outstanding_next = outstanding + 3'd1;
    end else if (!ar_accept && burst_end && outstanding != '0) begin
      outstanding_next = outstanding - 3'd1;
    end
  end

  // Every burst issued or presented while the core side is down belongs to a
  // refill that no longer exists.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      outstanding <= '0;
      stale_bursts <= '0;
      live <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      live <= 1'b1;
      if (!core_up) begin
        stale_bursts <= outstanding_next + {2'b0, ar_valid && !ar_accept};
      end else if (burst_end && stale_bursts != '0) begin
        stale_bursts <= stale_bursts - 3'd1;
      end
    end
  end

  // R channel
  assign dropping = !core_up || stale_bursts != '0;
  assign m_axi_rready = live && (dropping || !beat_full);
  assign beat_push = beat_accept && !dropping;
  assign beat_word = {m_axi_rlast, m_axi_rresp != 2'b00, m_axi_rdata};

endmodule
