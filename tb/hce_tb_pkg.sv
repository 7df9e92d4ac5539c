// foix-hce testbench types and the line payload function
package hce_tb_pkg;
  import hce_pkg::*;

  typedef logic [ADDR_W-1:0] line_t;

  // faults that the device model can put on a pull
  localparam int INJECT_NONE = 0;
  localparam int INJECT_POISON = 1;
  localparam int INJECT_BOGUS = 2;
  localparam int INJECT_CLEAN = 3;
  localparam int INJECT_PAYLOAD = 4;

  // 512-bit payload of a line at a version
  function automatic logic [511:0] line_payload(line_t addr, logic [7:0] version);
    logic [511:0] payload;
    for (int k = 0; k < 8; k++) begin
      logic [63:0] seed;
      logic [63:0] salt;
      logic [2:0]  word;
      word = 3'(k);
      seed = {addr, version, word, 7'b0};
      salt = 64'(64'h9E3779B97F4A7C15 * 64'(k + 1));
      payload[k*64 +: 64] = seed ^ {seed[50:0], seed[63:51]} ^ {seed[34:0], seed[63:35]} ^ salt;
    end
    return payload;
  endfunction

  // state names for messages
  function automatic string state_name(logic [1:0] state);
    case (state)
      MESI_I: return "I";
      MESI_S: return "S";
      MESI_E: return "E";
      default: return "M";
    endcase
  endfunction

  function automatic string req_name(logic [4:0] opcode);
    case (opcode)
      D2H_RDCURR: return "RdCurr";
      D2H_RDOWN: return "RdOwn";
      D2H_RDSHARED: return "RdShared";
      D2H_RDANY: return "RdAny";
      D2H_RDOWNNODATA: return "RdOwnNoData";
      D2H_CLEANEVICT: return "CleanEvict";
      D2H_DIRTYEVICT: return "DirtyEvict";
      D2H_CLEANEVICTNODATA: return "CleanEvictNoData";
      default: return $sformatf("req%02h", opcode);
    endcase
  endfunction

  function automatic string rsp_name(logic [4:0] opcode);
    case (opcode)
      RSP_SHITSE: return "RspSHitSE";
      RSP_IHITI: return "RspIHitI";
      RSP_IHITSE: return "RspIHitSE";
      RSP_VHITV: return "RspVHitV";
      RSP_SFWDM: return "RspSFwdM";
      RSP_IFWDM: return "RspIFwdM";
      RSP_VFWDV: return "RspVFwdV";
      default: return $sformatf("rsp%02h", opcode);
    endcase
  endfunction

  function automatic string go_name(logic [3:0] opcode, logic [3:0] state);
    case (opcode)
      H2D_GO: begin
        case (state)
          GO_I: return "GO-I";
          GO_S: return "GO-S";
          GO_E: return "GO-E";
          GO_M: return "GO-M";
          GO_ERR: return "GO-Err";
          default: return $sformatf("GO-%04b", state);
        endcase
      end
      H2D_GO_WRITEPULL: return "GO_WritePull";
      H2D_GO_WRITEPULL_DROP: return "GO_WritePull_Drop";
      H2D_WRITEPULL: return "WritePull";
      default: return $sformatf("h2drsp%0h", opcode);
    endcase
  endfunction

  function automatic logic [3:0] go_code(logic [1:0] state);
    case (state)
      MESI_I: return GO_I;
      MESI_S: return GO_S;
      MESI_E: return GO_E;
      default: return GO_M;
    endcase
  endfunction

endpackage
