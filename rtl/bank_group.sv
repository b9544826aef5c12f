module bank_group
  import rdp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic                        stall,
  input  logic [3:0]                  write_en,
  input  logic [BANK_ADDR_W-1:0]      write_addr,
  input  logic [63:0]                 write_data,
  input  logic [3:0]                  read_en,
  input  logic [3:0][BANK_ADDR_W-1:0] read_addr,
  output logic [3:0][63:0]            read_data
);

  // port select
  logic [3:0]                  enable;
  logic [3:0][BANK_ADDR_W-1:0] addr;
  logic [3:0][63:0]            dout;

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign enable[b] = write_en[b] | read_en[b];
    assign addr[b] = write_en[b] ? write_addr : read_addr[b];
  end

  // banks
  sram_512x64 bank0 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .men      (enable[0]),
    .wen      (write_en[0]),
    .ren      (read_en[0]),
    .addr     (addr[0]),
    .din      (write_data),
    .dout     (dout[0])
  );

  sram_512x64 bank1 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .men      (enable[1]),
    .wen      (write_en[1]),
    .ren      (read_en[1]),
    .addr     (addr[1]),
    .din      (write_data),
    .dout     (dout[1])
  );

  sram_512x64 bank2 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .men      (enable[2]),
    .wen      (write_en[2]),
    .ren      (read_en[2]),
    .addr     (addr[2]),
    .din      (write_data),
    .dout     (dout[2])
  );

  sram_512x64 bank3 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .men      (enable[3]),
    .wen      (write_en[3]),
    .ren      (read_en[3]),
    .addr     (addr[3]),
    .din      (write_data),
    .dout     (dout[3])
  );

  // read capture beside each bank, in the cycle after its read
  logic [3:0] read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else if (!stall) begin
      read_done <= read_en;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic capture_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (read_done[b] & !stall),
      .scan_en  (scan_en),
      .gated_clk(capture_clock)
    );

    logic [63:0] word;

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= dout[b];
      end
    end

    assign read_data[b] = word;
  end

endmodule
