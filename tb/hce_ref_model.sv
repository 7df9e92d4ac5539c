// Reference model of the foix-hce directory, applied one transaction at a time
package hce_ref_pkg;
  import hce_pkg::*;
  import hce_tb_pkg::*;

  typedef struct {
    logic [1:0] agent [AGENTS];
    logic [1:0] device;
    int         version;
    bit         busy;
  } dir_line_t;

  // what the ports must show for one device request
  typedef struct {
    bit          go;
    logic [3:0]  go_opcode;
    logic [3:0]  go_state;
    bit          data;
    int          data_version;
    bit          goerr;
    bit          pull;
    bit          pull_bogus;
    int          pull_version;
    bit          victim;
    line_t       victim_addr;
    int          victim_version;
    bit          held;
  } dev_outcome_t;

  // what the ports must show for one agent request
  typedef struct {
    bit          snoop;
    logic [2:0]  snoop_opcode;
    bit          victim;
    line_t       victim_addr;
    int          victim_version;
    bit          held;
  } agent_outcome_t;

  class hce_dir_model;
    dir_line_t lines [line_t];
    line_t     way_addr [2*256][WAYS];
    bit        way_used [2*256][WAYS];
    int        round_robin [2];

    function new();
      clear();
    endfunction

    // core reset and sweep
    function void clear();
      lines.delete();
      for (int set = 0; set < 512; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          way_used[set][way] = 0;
          way_addr[set][way] = '0;
        end
      end
      round_robin[0] = 0;
      round_robin[1] = 0;
    endfunction

    function bit tracked(line_t addr);
      return lines.exists(addr);
    endfunction

    function int version(line_t addr);
      if (!lines.exists(addr)) return 0;
      return lines[addr].version;
    endfunction

    function logic [1:0] device_state(line_t addr);
      if (!lines.exists(addr)) return MESI_I;
      return lines[addr].device;
    endfunction

    function logic [1:0] agent_state(line_t addr, int agent);
      if (!lines.exists(addr)) return MESI_I;
      return lines[addr].agent[agent];
    endfunction

    function void set_busy(line_t addr, bit busy);
      if (lines.exists(addr)) lines[addr].busy = busy;
    endfunction

    function bit any_agent(line_t addr, int except);
      if (!lines.exists(addr)) return 0;
      for (int a = 0; a < AGENTS; a++) begin
        if (a != except && lines[addr].agent[a] != MESI_I) return 1;
      end
      return 0;
    endfunction

    // victim choice and allocation; returns 0 when every way is busy
    function bit allocate(line_t addr, output bit victim_snoop, output line_t victim_addr, output int victim_version);
      int set;
      int bank;
      int pick;
      dir_line_t fresh;
      set = int'(addr[8:0]);
      bank = int'(addr[0]);
      victim_snoop = 0;
      victim_addr = '0;
      victim_version = 0;
      pick = -1;

      // first invalid way
      for (int way = 0; way < WAYS && pick < 0; way++) begin
        if (!way_used[set][way]) pick = way;
      end

      // first way nobody holds
      for (int way = 0; way < WAYS && pick < 0; way++) begin
        line_t other;
        other = way_addr[set][way];
        if (!lines[other].busy && lines[other].device == MESI_I && !any_agent(other, -1)) pick = way;
      end

      // round-robin way, skipping busy ones
      for (int step = 0; step < WAYS && pick < 0; step++) begin
        int way;
        way = (round_robin[bank] + step) % WAYS;
        if (!lines[way_addr[set][way]].busy) begin
          pick = way;
          round_robin[bank] = (way + 1) % WAYS;
        end
      end
      if (pick < 0) return 0;

      // evict the old line
      if (way_used[set][pick]) begin
        line_t old;
        old = way_addr[set][pick];
        if (lines[old].device != MESI_I) begin
          victim_snoop = 1;
          victim_addr = old;
          victim_version = lines[old].version;
        end
        lines.delete(old);
      end

      for (int a = 0; a < AGENTS; a++) fresh.agent[a] = MESI_I;
      fresh.device = MESI_I;
      fresh.version = 0;
      fresh.busy = 0;
      lines[addr] = fresh;
      way_addr[set][pick] = addr;
      way_used[set][pick] = 1;
      return 1;
    endfunction

    function void agents_share(line_t addr, int except);
      for (int a = 0; a < AGENTS; a++) begin
        if (a != except && (lines[addr].agent[a] == MESI_M || lines[addr].agent[a] == MESI_E)) begin
          lines[addr].agent[a] = MESI_S;
        end
      end
    endfunction

    function void agents_invalid(line_t addr, int except);
      for (int a = 0; a < AGENTS; a++) begin
        if (a != except) lines[addr].agent[a] = MESI_I;
      end
    endfunction

    // device request on a mapped line
    function dev_outcome_t device_request(logic [4:0] opcode, line_t addr);
      dev_outcome_t out;
      bit hit;
      bit snoop;
      line_t victim;
      int victim_version;
      out = '{default: 0};
      hit = lines.exists(addr);

      // reads allocate on a miss
      if (!hit && (opcode == D2H_RDSHARED || opcode == D2H_RDANY || opcode == D2H_RDOWN ||
                   opcode == D2H_RDOWNNODATA)) begin
        if (!allocate(addr, snoop, victim, victim_version)) begin
          out.held = 1;
          return out;
        end
        out.victim = snoop;
        out.victim_addr = victim;
        out.victim_version = victim_version;
        hit = 1;
      end

      case (opcode)
        D2H_RDSHARED: begin
          agents_share(addr, -1);
          lines[addr].device = MESI_S;
          out.go = 1;
          out.go_opcode = H2D_GO;
          out.go_state = GO_S;
          out.data = 1;
          out.data_version = lines[addr].version;
        end
        D2H_RDANY: begin
          agents_share(addr, -1);
          lines[addr].device = any_agent(addr, -1) ? MESI_S : MESI_E;
          out.go = 1;
          out.go_opcode = H2D_GO;
          out.go_state = go_code(lines[addr].device);
          out.data = 1;
          out.data_version = lines[addr].version;
        end
        D2H_RDOWN, D2H_RDOWNNODATA: begin
          agents_invalid(addr, -1);
          lines[addr].device = MESI_E;
          out.go = 1;
          out.go_opcode = H2D_GO;
          out.go_state = GO_E;
          out.data = (opcode == D2H_RDOWN);
          out.data_version = lines[addr].version;
        end
        D2H_RDCURR: begin
          out.data = 1;
          if (hit) out.data_version = lines[addr].version;
        end
        D2H_CLEANEVICT: begin
          if (hit) lines[addr].device = MESI_I;
          out.go = 1;
          out.go_opcode = H2D_GO_WRITEPULL_DROP;
        end
        D2H_CLEANEVICTNODATA: begin
          if (hit) lines[addr].device = MESI_I;
          out.go = 1;
          out.go_opcode = H2D_GO;
          out.go_state = GO_I;
        end
        D2H_DIRTYEVICT: begin
          out.go = 1;
          out.go_opcode = H2D_GO_WRITEPULL;
          out.pull = 1;
          out.pull_bogus = 1;
          // The tests are nested because reading an absent entry would create it.
          if (hit) begin
            if (lines[addr].device == MESI_E) begin
              out.pull_bogus = 0;
              out.pull_version = (lines[addr].version + 1) & 255;
              lines[addr].version = out.pull_version;
            end
            lines[addr].device = MESI_I;
          end
        end
        default: begin
          out.go = 1;
          out.go_opcode = H2D_GO;
          out.go_state = GO_ERR;
        end
      endcase
      return out;
    endfunction

    // device request to an unmapped address or with an unknown opcode
    function dev_outcome_t device_error(logic [4:0] opcode);
      dev_outcome_t out;
      out = '{default: 0};
      out.go = 1;
      out.go_opcode = H2D_GO;
      out.go_state = GO_ERR;
      if (opcode == D2H_RDCURR || opcode == D2H_RDSHARED || opcode == D2H_RDANY || opcode == D2H_RDOWN) begin
        out.data = 1;
        out.goerr = 1;
      end
      return out;
    endfunction

    // Agent request; the device's answer to a snoop is given by dirty (FwdM
    // when dirty, else the HitSE response of the snoop).
    function agent_outcome_t agent_request(int agent, logic [1:0] operation, line_t addr, bit dirty);
      agent_outcome_t out;
      bit hit;
      bit snoop;
      line_t victim;
      int victim_version;
      out = '{default: 0};
      hit = lines.exists(addr);
      if (operation == AGENT_EVICT) begin
        if (hit) lines[addr].agent[agent] = MESI_I;
        return out;
      end
      if (!hit) begin
        if (!allocate(addr, snoop, victim, victim_version)) begin
          out.held = 1;
          return out;
        end
        out.victim = snoop;
        out.victim_addr = victim;
        out.victim_version = victim_version;
      end

      if (operation == AGENT_READ) begin
        if (lines[addr].device == MESI_E) begin
          out.snoop = 1;
          out.snoop_opcode = SNP_DATA;
          if (dirty) lines[addr].version = (lines[addr].version + 1) & 255;
          lines[addr].device = MESI_S;
        end
        if (lines[addr].agent[agent] == MESI_I) begin
          agents_share(addr, agent);
          lines[addr].agent[agent] = (any_agent(addr, agent) || lines[addr].device != MESI_I) ? MESI_S : MESI_E;
        end else begin
          agents_share(addr, agent);
        end
      end else begin
        if (lines[addr].device != MESI_I) begin
          out.snoop = 1;
          out.snoop_opcode = SNP_INV;
          if (dirty) lines[addr].version = (lines[addr].version + 1) & 255;
          lines[addr].device = MESI_I;
        end
        agents_invalid(addr, agent);
        lines[addr].agent[agent] = MESI_M;
        lines[addr].version = (lines[addr].version + 1) & 255;
      end
      return out;
    endfunction

    // BISnp; returns the BIRsp opcode
    function logic [3:0] bisnp(logic [3:0] opcode, line_t addr);
      bit has_s;
      bit has_e;
      if (!lines.exists(addr)) return BIRSP_I;
      case (opcode)
        BISNP_INV: begin
          agents_invalid(addr, -1);
          return BIRSP_I;
        end
        BISNP_DATA: begin
          agents_share(addr, -1);
          return any_agent(addr, -1) ? BIRSP_S : BIRSP_I;
        end
        BISNP_CUR: begin
          has_s = 0;
          has_e = 0;
          for (int a = 0; a < AGENTS; a++) begin
            if (lines[addr].agent[a] == MESI_S) has_s = 1;
            if (lines[addr].agent[a] == MESI_E || lines[addr].agent[a] == MESI_M) has_e = 1;
          end
          return has_e ? BIRSP_E : (has_s ? BIRSP_S : BIRSP_I);
        end
        default: return BIRSP_I;
      endcase
    endfunction

  endclass

endpackage
