// Behavioral model of the 256x128 SRAM macro
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // planted stuck-at cell
  bit           fault_here = 0;
  int           fault_address = 0;
  int           fault_bit = 0;
  int           fault_bit2 = -1;
  int           fault_value = 0;

  // Keep letters and digits only, so a path matches whether the netlist writes g_bank[3].u_bank or
  // g_bank_3__u_bank.
  function automatic string path_letters(input string path);
    string kept;
    kept = "";
    for (int i = 0; i < path.len(); i++) begin
      if ((path[i] >= "a" && path[i] <= "z") || (path[i] >= "A" && path[i] <= "Z") ||
          (path[i] >= "0" && path[i] <= "9")) begin
        kept = {kept, path.substr(i, i)};
      end
    end
    return kept;
  endfunction

  // Return whether a path holds a part
  function automatic bit holds(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // plant the fault in the instance that +fault_macro names, for example g_bank[3].u_bank.u_slab_5
  // The routed top names its banks u_bank_3 in place of g_bank[3].u_bank, so both forms are tried.
  initial begin : plant
    string wanted;
    string mine;
    int    bank;
    string rest;
    if ($value$plusargs("fault_macro=%s", wanted)) begin
      mine = path_letters($sformatf("%m"));
      if (holds(mine, {path_letters(wanted), "umacro"})) fault_here = 1;
      if ($sscanf(wanted, "g_bank[%d].u_bank.%s", bank, rest) == 2) begin
        if (holds(mine, {"ubank", $sformatf("%0d", bank), path_letters(rest), "umacro"})) fault_here = 1;
      end
      if (fault_here) begin
        void'($value$plusargs("fault_address=%d", fault_address));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_bit2=%d", fault_bit2));
        void'($value$plusargs("fault_value=%d", fault_value));
        $display("FAULT %s: address %0d bit %0d stuck at %0d", $sformatf("%m"), fault_address, fault_bit, fault_value);
        if (fault_bit2 >= 0) begin
          $display("FAULT %s: address %0d bit %0d stuck at %0d", $sformatf("%m"), fault_address, fault_bit2, fault_value);
        end
      end
    end
  end

  // read old data, write whole words; output unknown after an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (fault_here && int'(addr_in) == fault_address) begin
        rd_out[fault_bit] <= fault_value[0];
        if (fault_bit2 >= 0) begin
          rd_out[fault_bit2] <= fault_value[0];
        end
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
