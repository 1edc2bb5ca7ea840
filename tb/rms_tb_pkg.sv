// Testbench flit and register definitions

package rms_tb_pkg;

  typedef logic [287:0] flit_t;
  typedef logic [41:0] region_t;

  // Message classes
  localparam int CLASS_REQ = 0;
  localparam int CLASS_RSP = 1;
  localparam int CLASS_SNP = 2;
  localparam int CLASS_SRSP = 3;

  // Opcodes by class
  localparam int OP_READ = 0;
  localparam int OP_READ_NC = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_EVICT = 3;
  localparam int OP_DATA = 0;
  localparam int OP_DONE = 1;
  localparam int OP_RETRY = 2;
  localparam int OP_SNOOP_SHARED = 0;
  localparam int OP_SNOOP_INVALIDATE = 1;
  localparam int OP_BACK_INVALIDATE = 2;
  localparam int OP_CLEAN = 0;
  localparam int OP_DIRTY = 1;
  localparam int OP_NOT_PRESENT = 2;
  localparam int OP_COMPLETE = 3;

  localparam int BRIDGE = 8;
  localparam int STOPS = 8;
  localparam int AGENT_CREDITS = 4;
  localparam int MESH_CREDITS = 4;
  localparam int EJECT_DEPTH = 6;
  localparam int INIT_CYCLES = 256;

  // Tag and data of the flits that the mesh sends without a credit
  localparam int UNCREDITED_TAG = 63;
  localparam logic [255:0] UNCREDITED_DATA = {8{32'hC3C3_3C3C}};

  // Where a stop stands in a ring reset
  localparam int PHASE_RUN = 0;
  localparam int PHASE_DRAIN = 1;
  localparam int PHASE_QUIET = 2;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_RESERVE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_ERR_COUNT = 12'h018;
  localparam logic [11:0] REG_ERR_WHERE = 12'h01C;
  localparam logic [11:0] REG_ECC_INJECT = 12'h020;
  localparam logic [11:0] REG_BIST_CTRL = 12'h024;
  localparam logic [11:0] REG_BIST_RESULT = 12'h028;
  localparam logic [11:0] REG_SNOOP_LOOKUPS = 12'h02C;
  localparam logic [11:0] REG_SNOOP_HITS = 12'h030;
  localparam logic [11:0] REG_COUNT_CLEAR = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h524D_5301;

  // Build a flit with a clean header
  function automatic flit_t make_flit(int class_code, int source, int destination, int tag, int opcode,
                                      logic [255:0] data);
    flit_t flit;
    flit = '0;
    flit[287] = 1'b1;
    flit[286:285] = class_code[1:0];
    flit[284:281] = source[3:0];
    flit[280:273] = destination[7:0];
    flit[272:267] = tag[5:0];
    flit[266:263] = opcode[3:0];
    flit[255:0] = data;
    return flit;
  endfunction

  // Read header fields
  function automatic int flit_class(flit_t flit);
    return int'(flit[286:285]);
  endfunction

  function automatic int flit_source(flit_t flit);
    return int'(flit[284:281]);
  endfunction

  function automatic int flit_destination(flit_t flit);
    return int'(flit[276:273]);
  endfunction

  function automatic logic [7:0] flit_mask(flit_t flit);
    return flit[280:273];
  endfunction

  function automatic int flit_tag(flit_t flit);
    return int'(flit[272:267]);
  endfunction

  function automatic int flit_opcode(flit_t flit);
    return int'(flit[266:263]);
  endfunction

  function automatic logic [6:0] flit_reservation(flit_t flit);
    return flit[262:256];
  endfunction

  function automatic logic [51:0] flit_address(flit_t flit);
    return flit[51:0];
  endfunction

  function automatic region_t region_of(logic [51:0] address);
    return address[51:10];
  endfunction

  function automatic logic [7:0] set_of(region_t region);
    return region[7:0];
  endfunction

  function automatic logic [51:0] region_base(region_t region);
    return {region, 10'd0};
  endfunction

  function automatic region_t make_region(logic [33:0] tag, logic [7:0] set);
    return {tag, set};
  endfunction

  // Form what an output port must show for a flit given at an input
  function automatic flit_t as_delivered(flit_t flit, int source);
    flit_t result;
    result = flit;
    result[287] = 1'b1;
    result[284:281] = source[3:0];
    result[262:256] = '0;
    return result;
  endfunction

  // Fill the header bits that inputs ignore with noise
  function automatic flit_t with_noise(flit_t flit, logic [31:0] noise);
    flit_t result;
    result = flit;
    result[287] = noise[7];
    result[262:256] = noise[6:0];
    return result;
  endfunction

  function automatic string class_name(int class_code);
    case (class_code)
      CLASS_REQ: return "REQ";
      CLASS_RSP: return "RSP";
      CLASS_SNP: return "SNP";
      default: return "SRSP";
    endcase
  endfunction

  function automatic string describe(flit_t flit);
    return $sformatf("%s src %0d dst %02h tag %0d op %0d res %02h addr %013h data %064h",
                     class_name(flit_class(flit)), flit_source(flit), flit_mask(flit), flit_tag(flit),
                     flit_opcode(flit), flit_reservation(flit), flit_address(flit), flit[255:0]);
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = $urandom();
    end
    return data;
  endfunction

endpackage
