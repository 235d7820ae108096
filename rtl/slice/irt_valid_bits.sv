// Leaf cache valid bits, 256 sets by 4 ways, in flip-flops.
module irt_valid_bits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  lookup_set,          // set read in stage 5
  output logic [3:0]  lookup_valid,        // registered: its lines in stage 6
  input  logic [5:0]  view_base,
  output logic [15:0] view_lines,          // bit 4k+w: set {view_base, k}, way w
  input  logic [5:0]  install_base,
  input  logic [15:0] install_lines,       // bit 4k+w: set {install_base, k}, way w
  input  logic [7:0]  lookup_clear_set,
  input  logic [3:0]  lookup_clear_ways,
  input  logic [7:0]  walk_clear_set,
  input  logic [3:0]  walk_clear_ways
);

  // A packed array, so that synthesis keeps the 1,024 bits as plain registers of one name
  // rather than inferring a memory and widening it into words.
  logic [255:0][3:0] lines;

  // CLEAR PORT
  // Lookup and walk clears never fall in the same cycle, because no lookup is issued while a
  // walk runs and the walk starts after the last lookup ahead of its command.
  logic [7:0] clear_set;
  logic [3:0] clear_ways;

  assign clear_set = (walk_clear_ways != '0) ? walk_clear_set : lookup_clear_set;
  assign clear_ways = walk_clear_ways | lookup_clear_ways;

  // ROW DECODE
  logic [15:0] clear_high;
  logic [15:0] clear_low;
  logic [7:0]  install_high;
  logic [7:0]  install_low;

  logic [3:0]  reset_clear_ways;

  // The reset clears every row through the row decoders rather than at each bit.
  assign clear_high = rst_n ? (16'd1 << clear_set[7:4]) : 16'hFFFF;
  assign clear_low = rst_n ? (16'd1 << clear_set[3:0]) : 16'hFFFF;
  assign reset_clear_ways = rst_n ? clear_ways : 4'b1111;
  assign install_high = rst_n ? (8'd1 << install_base[5:3]) : 8'h00;
  assign install_low = 8'd1 << install_base[2:0];

  // UPDATE
  // An install wins over a clear of the same line, because the line then holds the new word.
  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      logic [3:0] set_install;
      logic [3:0] set_clear;
      set_install = (install_high[set / 32] && install_low[(set / 4) % 8]) ? install_lines[4 * (set % 4) +: 4] : 4'b0000;
      set_clear = (clear_high[set / 16] && clear_low[set % 16]) ? reset_clear_ways : 4'b0000;
      lines[set] <= set_install | (lines[set] & ~set_clear);
    end
  end

  // READ PORTS
  // Rows are selected by decoded one-hot lines and an OR tree, which maps to fewer cells than
  // a multiplexer tree in a library without a multiplexer.
  logic [15:0] lookup_high;
  logic [15:0] lookup_low;
  logic [7:0]  view_high;
  logic [7:0]  view_low;

  assign lookup_high = 16'd1 << lookup_set[7:4];
  assign lookup_low = 16'd1 << lookup_set[3:0];
  assign view_high = 8'd1 << view_base[5:3];
  assign view_low = 8'd1 << view_base[2:0];

  logic [3:0] lookup_read;

  always_comb begin
    lookup_read = '0;
    view_lines = '0;
    for (int set = 0; set < 256; set++) begin
      if (lookup_high[set / 16] && lookup_low[set % 16]) begin
        lookup_read = lookup_read | lines[set];
      end
      if (view_high[set / 32] && view_low[(set / 4) % 8]) begin
        view_lines[4 * (set % 4) +: 4] = view_lines[4 * (set % 4) +: 4] | lines[set];
      end
    end
  end

  // LOOKUP REGISTER
  // The lookup port is read in stage 5 with the set that enters stage 6, and registered, so
  // that the row select is off the stage 6 compare. The register takes the update of the same
  // edge as the lines do, so that stage 6 sees what the lines hold in stage 6.
  logic [3:0] lookup_install;
  logic [3:0] lookup_clear;

  assign lookup_install = (install_high[lookup_set[7:5]] && install_low[lookup_set[4:2]]) ? install_lines[4 * lookup_set[1:0] +: 4] : 4'b0000;
  assign lookup_clear = (clear_high[lookup_set[7:4]] && clear_low[lookup_set[3:0]]) ? reset_clear_ways : 4'b0000;

  always_ff @(posedge clk) begin
    lookup_valid <= lookup_install | (lookup_read & ~lookup_clear);
  end

endmodule
