module peak_list
  import rdp_pkg::*;
(
  input  logic             clk,
  input  logic             scan_mode,
  input  logic             write_en,
  input  logic [IDX_W-1:0] write_addr,
  input  logic [47:0]      write_data,
  input  logic             read_en,
  input  logic [IDX_W-1:0] read_addr,
  output logic [47:0]      read_data
);

  logic [IDX_W-1:0] addr;

  assign addr = write_en ? write_addr : read_addr;

  sram_256x48 ram (
    .clk      (clk),
    .scan_mode(scan_mode),
    .men      (write_en | read_en),
    .wen      (write_en),
    .ren      (read_en),
    .addr     (LIST_ADDR_W'(addr)),
    .din      (write_data),
    .dout     (read_data)
  );

endmodule
