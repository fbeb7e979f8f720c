// AHB-Lite manager for the register file

module lunette_tb_ahb
  import lunette_tb_pkg::*;
(
  input  logic        fab_clk,

  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [31:0] data;
    int          id;
  } command_t;

  command_t    commands [$];
  logic [31:0] read_data [int];
  int          next_id = 0;
  int          completed = 0;

  // checks, enabled by the testbench once the fabric reset has acted
  bit check_waits = 1'b0;
  bit check_resp = 1'b0;

  // address phase on the bus and data phase in progress
  bit       address_valid = 1'b0;
  command_t address_command;
  bit       data_valid = 1'b0;
  bit       data_to_block = 1'b0;
  command_t data_command;
  int       data_waits = 0;

  // another subordinate answers at once; the block's hreadyout counts only in its own data phase
  assign ahb_hready = data_to_block ? ahb_hreadyout : 1'b1;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
  end

  task automatic issue(input int kind, input logic [11:0] addr, input logic [31:0] data, output int id);
    command_t c;
    c.kind = kind;
    c.addr = addr;
    c.data = data;
    c.id = next_id;
    next_id++;
    commands.push_back(c);
    id = c.id;
  endtask

  task automatic wait_for(input int id);
    while (completed <= id) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    int id;
    issue(AHB_WRITE, addr, data, id);
    wait_for(id);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    int id;
    issue(AHB_READ, addr, '0, id);
    wait_for(id);
    data = read_data[id];
    read_data.delete(id);
  endtask

  function automatic logic [31:0] result(input int id);
    logic [31:0] data;
    data = read_data[id];
    read_data.delete(id);
    return data;
  endfunction

  always @(posedge fab_clk) begin
    if (check_resp && ahb_hresp !== 1'b0) begin
      tb_error("AHB: hresp is not OKAY");
    end

    if (ahb_hready) begin
      // data phase ends
      if (data_valid) begin
        if (data_command.kind == AHB_READ) begin
          read_data[data_command.id] = ahb_hrdata;
        end
        if (check_waits && data_to_block) begin
          int expected;
          expected = data_command.kind == AHB_READ ? 1 : 0;
          if (data_waits != expected) begin
            tb_error($sformatf("AHB: %s at %h took %0d wait states, expected %0d",
                               data_command.kind == AHB_READ ? "read" : data_command.kind == AHB_WRITE ? "write" : "idle",
                               data_command.addr, data_waits, expected));
          end
        end
        completed = data_command.id + 1;
      end

      // address phase becomes the data phase
      data_valid <= address_valid;
      data_command <= address_command;
      data_to_block <= address_valid && address_command.kind != AHB_OTHER;
      data_waits <= 0;
      if (address_valid && (address_command.kind == AHB_WRITE || address_command.kind == AHB_OTHER)) begin
        ahb_hwdata <= address_command.data;
      end else begin
        ahb_hwdata <= $urandom();
      end

      // next address phase
      if (commands.size() > 0) begin
        address_command = commands.pop_front();
        address_valid = 1'b1;
        ahb_hsel <= address_command.kind != AHB_OTHER;
        ahb_haddr <= address_command.addr;
        ahb_hwrite <= address_command.kind == AHB_WRITE || address_command.kind == AHB_OTHER;
        ahb_hsize <= 3'($urandom_range(2));
        case (address_command.kind)
          AHB_IDLE: ahb_htrans <= 2'b00;
          AHB_BUSY: ahb_htrans <= 2'b01;
          default: ahb_htrans <= 2'b10;
        endcase
      end else begin
        address_valid = 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
        ahb_haddr <= 12'($urandom());
      end
    end else begin
      data_waits <= data_waits + 1;
    end
  end

endmodule
