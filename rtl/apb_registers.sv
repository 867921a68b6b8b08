// APB3 register file in the pclk domain: identity, commit control, status and the similarity table.
// The response of a transfer is registered at the end of its setup phase, so there are no wait states
// except for a commit that arrives while the previous one is still crossing; that access phase holds
// pready low until the crossing is idle and then takes effect. A commit copies the eight table
// registers into a held copy, which table writes never touch until the next commit.
module apb_registers (
  input  logic         pclk,
  input  logic         reset,
  input  logic         reset_active_async,

  // APB3 slave
  input  logic [11:2]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Table crossing
  output logic         commit_start,
  input  logic         commit_busy,
  output logic [255:0] held_table,

  // Status from the core
  input  logic         core_busy,
  input  logic [31:0]  tree_cycles
);

  localparam logic [31:0] IDENTITY = 32'h5441_0100;

  // Register offsets as word addresses
  localparam logic [9:0] WORD_IDENTITY    = 10'h000;
  localparam logic [9:0] WORD_CONTROL     = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_TREE_CYCLES = 10'h003;
  localparam logic [6:0] WORD_TABLE_BASE  = 7'h08;

  logic [7:0][31:0] similarity_table;

  // Address decode
  logic [9:0] word;
  logic       select_identity;
  logic       select_control;
  logic       select_status;
  logic       select_tree_cycles;
  logic       select_table;
  logic [2:0] table_index;

  assign word = apb_paddr;
  assign select_identity = word == WORD_IDENTITY;
  assign select_control = word == WORD_CONTROL;
  assign select_status = word == WORD_STATUS;
  assign select_tree_cycles = word == WORD_TREE_CYCLES;
  assign select_table = word[9:3] == WORD_TABLE_BASE;
  assign table_index = word[2:0];

  // Errors
  // A write to STATUS that sets the reserved SATURATION bit is ignored
  // without an error, so that its later write-one-to-clear stays legal.
  logic mapped;
  logic write_error;
  logic error;

  assign mapped = select_identity | select_control | select_status | select_tree_cycles | select_table;
  assign write_error = apb_pwrite & (select_identity | select_tree_cycles | (select_status & !apb_pwdata[8]));
  assign error = !mapped | write_error;

  // Read data
  logic [31:0] status;
  logic [31:0] read_data;

  assign status = {30'd0, core_busy, commit_busy};

  always_comb begin
    read_data = 32'd0;
    if (select_identity) begin
      read_data = IDENTITY;
    end
    if (select_status) begin
      read_data = status;
    end
    if (select_tree_cycles) begin
      read_data = tree_cycles;
    end
    if (select_table) begin
      read_data = similarity_table[table_index];
    end
  end

  // Transfer phases
  // A transfer is open from its setup phase until an access phase with
  // pready high; an access phase that follows a reset without its setup
  // phase is answered one cycle late.
  logic commit_request;
  logic commit_wait;
  logic transfer_open;
  logic transfer_complete;
  logic write_complete;

  assign commit_request = apb_pwrite & select_control & apb_pwdata[0];
  assign commit_wait = commit_request & commit_busy;
  assign transfer_open = apb_psel & !(apb_penable & ready);
  assign transfer_complete = apb_psel & apb_penable & ready;
  assign write_complete = transfer_complete & apb_pwrite & !apb_pslverr;

  // Response
  // pready falls with the reset pin itself, so that no access completes
  // in the cycles before the synchronized reset reaches the registers.
  // The transfer logic reads the registered ready, not the port, so that
  // the raw reset reaches no register but through its synchronizer.
  logic ready;

  always_ff @(posedge pclk) begin
    if (reset) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (transfer_open) begin
      ready <= !commit_wait;
      apb_pslverr <= error;
      apb_prdata <= (error | apb_pwrite) ? 32'd0 : read_data;
    end else begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end
  end

  assign apb_pready = ready & !reset_active_async;

  // Similarity table, entry w resets to 255 - 8w
  always_ff @(posedge pclk) begin
    if (reset) begin
      for (int index = 0; index < 8; index++) begin
        for (int entry = 0; entry < 4; entry++) begin
          similarity_table[index][8*entry +: 8] <= 8'(255 - 8 * (4 * index + entry));
        end
      end
    end else if (write_complete & select_table) begin
      similarity_table[table_index] <= apb_pwdata;
    end
  end

  // Commit
  // The held copy carries no reset: it only changes while the crossing is
  // idle, and the core may still be copying it when an APB reset arrives.
  assign commit_start = write_complete & commit_request;

  always_ff @(posedge pclk) begin
    if (commit_start) begin
      held_table <= similarity_table;
    end
  end

endmodule
