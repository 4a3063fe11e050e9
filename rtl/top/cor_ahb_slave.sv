// ============================================================================
// cor_ahb_slave.sv : AHB-Lite bus interface with registered response
// ============================================================================

// Every NONSEQ or SEQ transfer takes at least one wait state, in which the
// register file decides from the captured address phase. The response flops
// are reset by hresetn itself, so a transfer in the first cycle after the
// pin rises is held with wait states until the register file answers.

module cor_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        access_valid,
  output logic [13:0] access_addr,
  output logic        access_write,
  output logic [2:0]  access_size,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic error_tail;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_valid <= 1'b0;
      error_tail   <= 1'b0;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
    end else if (access_valid) begin
      // data phase, waiting for the register file
      if (access_done) begin
        access_valid <= 1'b0;
        error_tail   <= access_error;
        hreadyout    <= !access_error;
        hresp        <= access_error;
      end
    end else if (error_tail) begin
      // second cycle of ERROR
      error_tail <= 1'b0;
      hreadyout  <= 1'b1;
    end else if (hready) begin
      // address phase
      access_valid <= hsel && htrans[1];
      hreadyout    <= !(hsel && htrans[1]);
      hresp        <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Address phase capture
  // ---------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (!access_valid && !error_tail && hready && hsel && htrans[1]) begin
      access_addr  <= haddr;
      access_write <= hwrite;
      access_size  <= hsize;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (access_valid && access_done) begin
      hrdata <= access_rdata;
    end
  end

endmodule
