// ----------------------------------------------------------------------------
// dcb_apb_driver.sv
// APB master that runs register accesses
// ----------------------------------------------------------------------------
module dcb_apb_driver (
  input  logic        pclk,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import dcb_tb_pkg::*;

  int accesses = 0;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // One access. The access phase is held until pready, which stays low while
  // the slave is in reset. A limit of 0 pclk cycles waits forever.
  // Inputs change 1 ns after the pclk edge. A nonblocking assignment from a
  // task lands in the same time step as the edge, where Verilator lets the
  // design see it at that edge.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic slverr, output bit done,
                        input int limit = 2000);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'h0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    done   = 1'b0;
    rdata  = '0;
    slverr = 1'b0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        done   = 1'b1;
        break;
      end
      waited++;
      if (limit > 0 && waited >= limit) begin
        break;
      end
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    accesses++;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output logic slverr);
    logic [31:0] unused;
    bit          done;
    access(1'b1, addr, wdata, unused, slverr, done);
    if (!done) begin
      bench_fail($sformatf("APB write to 0x%03h never completed", addr));
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output logic slverr);
    bit done;
    access(1'b0, addr, 32'h0, rdata, slverr, done);
    if (!done) begin
      bench_fail($sformatf("APB read of 0x%03h never completed", addr));
    end
  endtask

endmodule
