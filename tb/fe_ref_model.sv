package fe_ref_model;

  localparam longint OPEN = 64'h3fff_ffff_ffff_ffff;

  // a learn write may land this long after its result left
  localparam longint LEARN_SLACK = 160;

  // specification's bound on a flush, from its request
  localparam longint FLUSH_BOUND = 1250;

  typedef struct packed {
    logic [47:0] da;
    logic [47:0] sa;
    logic [11:0] vid;
    logic [2:0]  pcp;
    logic [11:0] buffer;
    logic [4:0]  length;
  } desc_t;

  // one possible state of a station entry
  typedef struct packed {
    logic       present;
    logic [1:0] port;
    logic       fixed;
    logic       age;
  } station_t;

  localparam station_t ABSENT = '0;

  // An unknown bit on either side fails a comparison whichever way it was asked, so that a
  // four-state run never passes a value it could not judge.
  function automatic bit unknown(logic [127:0] value);
    return $isunknown(value);
  endfunction

  function automatic bit differs(logic [127:0] actual, logic [127:0] expected);
    return unknown(actual) || unknown(expected) || actual != expected;
  endfunction

  // hash and entry format of the specification
  class fe_keys;
    static function logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
      logic [15:0] value;
      value = crc ^ {8'h00, data};
      for (int i = 0; i < 8; i++) begin
        if (value[0]) value = (value >> 1) ^ 16'h8408;
        else value = value >> 1;
      end
      return value;
    endfunction

    static function logic [15:0] crc(logic [11:0] vid, logic [47:0] mac);
      logic [63:0] message;
      logic [15:0] value;
      message = {4'h0, vid, mac};
      value = '0;
      for (int i = 7; i >= 0; i--) value = crc_byte(value, message[8*i +: 8]);
      return value;
    endfunction

    static function logic [59:0] key(logic [11:0] vid, logic [47:0] mac);
      logic [47:0] plain;
      plain = mac;
      plain[40] = 1'b0;
      return {vid, plain};
    endfunction

    // bank and bucket, as {bank, bucket}
    static function logic [9:0] key_slot(logic [59:0] key);
      logic [15:0] value;
      value = crc(key[59:48], key[47:0]);
      return value[9:0];
    endfunction

    static function logic [9:0] slot(logic [11:0] vid, logic [47:0] mac);
      logic [15:0] value;
      value = crc(vid, mac);
      return value[9:0];
    endfunction

    static function logic [63:0] word(logic [59:0] key, station_t state);
      logic [47:0] mac;
      if (!state.present) return '0;
      mac = key[47:0];
      mac[40] = 1'b1;
      return {mac, key[59:48], state.port, state.fixed, state.age};
    endfunction
  endclass

  class fe_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
      for (int i = 0; i < 8; i++) void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function logic [47:0] unicast();
      logic [47:0] mac;
      logic [31:0] high;
      high = next();
      mac = {high[15:0], next()};
      mac[40] = 1'b0;
      return mac;
    endfunction
  endclass

  typedef struct {
    logic [47:0] mac;
    logic [11:0] vid;
    int          port;
  } station_key_t;

  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;

  // stations and descriptors offered by the testbench
  class fe_traffic;
    fe_random     random;
    station_key_t pool[$];
    int           slot_fill[1024];

    function new(int unsigned seed);
      random = new(seed);
    endfunction

    // station keys spread over the slots, at most per_slot in each
    function void make_pool(int count, logic [11:0] vid, int per_slot, logic [9:0] skip_slot, bit skip);
      logic [47:0] mac;
      logic [9:0] slot;
      pool.delete();
      foreach (slot_fill[i]) slot_fill[i] = 0;
      if (skip) slot_fill[skip_slot] = 1;
      while (pool.size() < count) begin
        mac = random.unicast();
        slot = fe_keys::slot(vid, mac);
        if (slot_fill[slot] < per_slot) begin
          slot_fill[slot]++;
          pool.push_back('{mac: mac, vid: vid, port: pool.size() % 4});
        end
      end
    endfunction

    function desc_t make_desc(logic [47:0] da, logic [47:0] sa, logic [11:0] vid);
      desc_t desc;
      logic [31:0] bits;
      desc.da = da;
      desc.sa = sa;
      desc.vid = vid;
      bits = random.next();
      desc.pcp = bits[2:0];
      desc.buffer = bits[14:3];
      desc.length = bits[19:15];
      return desc;
    endfunction

    function logic [11:0] random_vid();
      int pick;
      pick = random.below(100);
      if (pick < 55) return 12'd10;
      if (pick < 70) return 12'd20;
      if (pick < 78) return 12'd30;
      if (pick < 84) return 12'd40;
      if (pick < 90) return 12'd50;
      if (pick < 95) return 12'd4095;
      return 12'd99;
    endfunction

    // known stations, unknown ones and broadcast as destinations
    function desc_t random_desc(bit fresh_source);
      logic [47:0] da;
      logic [47:0] sa;
      logic [11:0] vid;
      int pick;
      vid = random_vid();
      pick = random.below(100);
      if (pool.size() > 0 && pick < 50) begin
        da = pool[random.below(pool.size())].mac;
        if (random.below(100) < 80) vid = pool[random.below(pool.size())].vid;
      end else if (pick < 85) begin
        da = random.unicast();
      end else begin
        da = BROADCAST;
      end
      if (fresh_source || pool.size() == 0) sa = random.unicast();
      else sa = pool[random.below(pool.size())].mac;
      return make_desc(da, sa, vid);
    endfunction
  endclass

  function automatic string show_station(station_t state);
    if (!state.present) return "absent";
    return $sformatf("port %0d%s age %0d", state.port, state.fixed ? " static" : "", state.age);
  endfunction

  class fe_span;
    longint expiry;
    function new(longint expiry);
      this.expiry = expiry;
    endfunction
  endclass

  class fe_station;
    logic [59:0] key;
    logic [9:0]  slot;
    station_t    states[$];
    station_t    recent[$];
    fe_span      recent_span[$];
    longint      last_learn;

    function new(logic [59:0] key);
      this.key = key;
      slot = fe_keys::key_slot(key);
      states.push_back(ABSENT);
      last_learn = -OPEN;
    endfunction

    function bit holds(station_t state);
      foreach (states[i]) if (!differs(states[i], state)) return 1;
      return 0;
    endfunction

    function void add(station_t state);
      if (!holds(state)) states.push_back(state);
    endfunction

    function bit maybe_present();
      foreach (states[i]) if (states[i].present) return 1;
      return 0;
    endfunction

    function bit surely_present();
      foreach (states[i]) if (!states[i].present) return 0;
      return 1;
    endfunction

    // states that an earlier reader may still see
    function void retire(station_t previous[$], fe_span span);
      foreach (previous[i]) begin
        if (!holds(previous[i])) begin
          recent.push_back(previous[i]);
          recent_span.push_back(span);
        end
      end
    endfunction

    function void prune(longint oldest);
      station_t kept[$];
      fe_span kept_span[$];
      foreach (recent[i]) begin
        if (recent_span[i].expiry >= oldest) begin
          kept.push_back(recent[i]);
          kept_span.push_back(recent_span[i]);
        end
      end
      recent = kept;
      recent_span = kept_span;
    endfunction
  endclass

  typedef struct {
    desc_t      desc;
    longint     accepted;
    logic [7:0] sequence_number;
  } pending_t;

  typedef struct {
    longint      start;
    fe_span      span;
    logic [63:0] old_value;
    logic [63:0] new_value;
  } block_event_t;

  class fe_model;
    logic [15:0]  vlan[4096];
    logic [63:0]  blocked;
    logic [15:0]  ring_mask[16];
    block_event_t block_history[$];
    fe_station    stations[logic [59:0]];
    fe_station    slot_members[1024][$];
    fe_span       flushes[$];
    logic [3:0]   flush_ports[$];
    longint       flush_begin[$];
    fe_span       agings[$];
    pending_t     pending[4][$];
    int           sa_pending[logic [61:0]];
    logic [7:0]   sequence_count[4];
    longint unsigned counter[4][6];
    longint unsigned learns_to_bank[4];
    int           errors;
    string        last_error;

    function new();
      clear();
    endfunction

    // table clear after a core reset
    function void clear();
      foreach (vlan[i]) vlan[i] = '0;
      blocked = '0;
      foreach (ring_mask[i]) ring_mask[i] = '0;
      block_history.delete();
      stations.delete();
      foreach (slot_members[i]) slot_members[i].delete();
      flushes.delete();
      flush_ports.delete();
      flush_begin.delete();
      agings.delete();
      foreach (pending[p]) pending[p].delete();
      sa_pending.delete();
      foreach (sequence_count[p]) sequence_count[p] = '0;
      foreach (counter[p, k]) counter[p][k] = 0;
      foreach (learns_to_bank[p]) learns_to_bank[p] = 0;
    endfunction

    function fe_station station(logic [59:0] key);
      fe_station entry;
      if (stations.exists(key)) return stations[key];
      entry = new(key);
      stations[key] = entry;
      slot_members[entry.slot].push_back(entry);
      return entry;
    endfunction

    // blocked map of one instance, every value it may take in [from, now]
    function void blocked_choices(logic [3:0] instance_id, longint from, ref logic [3:0] choices[$]);
      logic [3:0] value;
      choices.delete();
      choices.push_back(blocked[4*instance_id +: 4]);
      foreach (block_history[i]) begin
        if (block_history[i].span.expiry >= from) begin
          value = block_history[i].old_value[4*instance_id +: 4];
          if (!(value inside {choices})) choices.push_back(value);
          value = block_history[i].new_value[4*instance_id +: 4];
          if (!(value inside {choices})) choices.push_back(value);
        end
      end
    endfunction

    function void change_blocked(logic [63:0] value, longint start, fe_span span);
      block_event_t change;
      change.start = start;
      change.span = span;
      change.old_value = blocked;
      change.new_value = value;
      block_history.push_back(change);
      blocked = value;
    endfunction

    // entry states a lookup in [from, now] may see
    function void visible(logic [59:0] key, longint from, ref station_t seen[$]);
      fe_station entry;
      station_t learned;
      seen.delete();
      entry = station(key);
      foreach (entry.states[i]) seen.push_back(entry.states[i]);
      foreach (entry.recent[i]) begin
        if (entry.recent_span[i].expiry >= from && !(entry.recent[i] inside {seen})) seen.push_back(entry.recent[i]);
      end
      for (int p = 0; p < 4; p++) begin
        if (sa_pending.exists({p[1:0], key}) && sa_pending[{p[1:0], key}] > 0) begin
          learned = '{present: 1'b1, port: p[1:0], fixed: 1'b0, age: 1'b1};
          if (!(learned inside {seen})) seen.push_back(learned);
        end
      end
    endfunction

    function void accept(int port, desc_t desc, longint now);
      pending_t entry;
      logic [61:0] index;
      entry.desc = desc;
      entry.accepted = now;
      entry.sequence_number = sequence_count[port];
      sequence_count[port] = sequence_count[port] + 8'd1;
      pending[port].push_back(entry);
      index = {port[1:0], fe_keys::key(desc.vid, desc.sa)};
      if (sa_pending.exists(index)) sa_pending[index] = sa_pending[index] + 1;
      else sa_pending[index] = 1;
      counter[port][0]++;
    endfunction

    function int in_flight();
      int total;
      total = 0;
      foreach (pending[p]) total += pending[p].size();
      return total;
    endfunction

    function longint oldest_pending(longint now);
      longint oldest;
      oldest = now;
      foreach (pending[p]) if (pending[p].size() > 0 && pending[p][0].accepted < oldest) oldest = pending[p][0].accepted;
      return oldest;
    endfunction

    function logic [63:0] predict(int s, pending_t entry, logic [15:0] record, logic [3:0] block, station_t da, station_t sa);
      logic [63:0] result;
      logic [3:0] member;
      logic [3:0] others;
      logic drop;
      logic learn;
      member = record[3:0];
      others = ~(4'b0001 << s);
      result = '0;
      result[59:56] = record[7:4];
      result[51:50] = s[1:0];
      result[49:46] = record[11:8];
      result[45:34] = entry.desc.vid;
      result[33:31] = entry.desc.pcp;
      result[30:19] = entry.desc.buffer;
      result[18:14] = entry.desc.length;
      result[13:6] = entry.sequence_number;
      result[52] = sa.present;
      result[0] = sa.present && sa.fixed;
      result[2] = sa.present && !sa.fixed && sa.port != s[1:0];
      drop = !member[s] || block[s];

      // destination
      if (entry.desc.da[40]) begin
        result[55] = 1'b1;
        result[63:60] = member & ~block & others;
      end else if (da.present && !block[da.port]) begin
        result[53] = 1'b1;
        result[63:60] = (4'b0001 << da.port) & member & others;
        result[5:4] = da.port;
        result[3] = da.fixed;
      end else begin
        result[55] = 1'b1;
        result[63:60] = member & ~block & others;
      end

      learn = record[12] && !entry.desc.sa[40] && !(sa.present && sa.fixed);
      learn = learn && (!sa.present || sa.port != s[1:0] || !sa.age);
      result[1] = learn;

      // A DA on the source port filters the frame, which still learns, since learning looks at
      // the drop of rule 1 alone.
      if (result[53] && da.port == s[1:0]) begin
        result[54] = 1'b1;
        result[63:60] = 4'b0000;
      end

      if (drop) begin
        result[54] = 1'b1;
        result[63:60] = 4'b0000;
        result[55] = 1'b0;
        result[1] = 1'b0;
      end
      return result;
    endfunction

    function string describe(logic [63:0] value);
      return $sformatf("dest %b untag %b flood %0d drop %0d da_hit %0d sa_hit %0d src %0d inst %0d vid %0d pcp %0d buf %0d len %0d seq %0d da_port %0d da_static %0d sa_moved %0d learn %0d sa_static %0d",
        value[63:60], value[59:56], value[55], value[54], value[53], value[52], value[51:50], value[49:46], value[45:34],
        value[33:31], value[30:19], value[18:14], value[13:6], value[5:4], value[3], value[2], value[1], value[0]);
    endfunction

    // score one result against every outcome the specification allows
    function string check_result(int s, logic [63:0] actual, longint now);
      pending_t entry;
      logic [15:0] record;
      logic [3:0] block_list[$];
      station_t da_list[$];
      station_t sa_list[$];
      logic [63:0] expected;
      logic [63:0] first;
      logic [61:0] index;
      bit matched;
      string message;
      if (pending[s].size() == 0) return $sformatf("port %0d result with nothing outstanding: %s", s, describe(actual));
      entry = pending[s].pop_front();
      index = {s[1:0], fe_keys::key(entry.desc.vid, entry.desc.sa)};
      sa_pending[index] = sa_pending[index] - 1;
      record = vlan[entry.desc.vid];
      blocked_choices(record[11:8], entry.accepted, block_list);
      if (entry.desc.da[40]) begin
        da_list.delete();
        da_list.push_back(ABSENT);
      end else begin
        visible(fe_keys::key(entry.desc.vid, entry.desc.da), entry.accepted, da_list);
      end
      visible(fe_keys::key(entry.desc.vid, entry.desc.sa), entry.accepted, sa_list);
      matched = 0;
      first = predict(s, entry, record, block_list[0], da_list[0], sa_list[0]);
      foreach (block_list[b]) foreach (da_list[d]) foreach (sa_list[a]) begin
        expected = predict(s, entry, record, block_list[b], da_list[d], sa_list[a]);
        if (!differs(actual, expected)) matched = 1;
      end

      // counters follow the result that left
      counter[s][1]++;
      if (actual[55]) counter[s][2]++;
      if (actual[54]) counter[s][3]++;
      if (actual[1]) counter[s][4]++;
      if (!matched) begin
        message = $sformatf("port %0d result mismatch (accepted at %0d)\n  got      %s\n  expected %s",
                            s, entry.accepted, describe(actual), describe(first));
        message = {message, $sformatf("\n  da %h sa %h vid %0d; DA may be", entry.desc.da, entry.desc.sa, entry.desc.vid)};
        foreach (da_list[i]) message = {message, " [", show_station(da_list[i]), "]"};
        message = {message, "; SA may be"};
        foreach (sa_list[i]) message = {message, " [", show_station(sa_list[i]), "]"};
        message = {message, "; blocked map may be"};
        foreach (block_list[i]) message = {message, $sformatf(" %b", block_list[i])};
        return message;
      end
      if (actual[1]) learn(fe_keys::key(entry.desc.vid, entry.desc.sa), s, entry.accepted, now);
      return "";
    endfunction

    // learn write at the bank that owns the key
    function void learn(logic [59:0] key, int s, longint accepted, longint now);
      fe_station entry;
      fe_station other;
      station_t previous[$];
      station_t updated[$];
      station_t state;
      fe_span span;
      bit stale;
      bit swept;
      logic [3:0] chain_ports;
      longint chain_end;
      bit aged;
      bit full;
      int occupied;
      entry = station(key);
      learns_to_bank[entry.slot[9:8]]++;
      stale = 0;
      swept = 0;
      aged = 0;
      foreach (agings[i]) if (agings[i].expiry >= accepted) aged = 1;
      // a request that joins a running sweep keeps the earlier ports in it
      chain_ports = '0;
      chain_end = -OPEN;
      foreach (flushes[i]) begin
        if (flush_begin[i] > chain_end) chain_ports = '0;
        chain_ports = chain_ports | flush_ports[i];
        if (flushes[i].expiry > chain_end) chain_end = flushes[i].expiry;
        if (chain_end >= accepted) begin
          stale = 1;
          if (chain_ports[s]) swept = 1;
        end
      end

      // learns of one station racing from several ports land in either order
      if (entry.last_learn + LEARN_SLACK >= accepted) stale = 1;
      occupied = 0;
      foreach (slot_members[entry.slot][i]) begin
        other = slot_members[entry.slot][i];
        if (other != entry && other.maybe_present()) occupied++;
      end
      full = occupied >= 4;

      // a full bucket may give up its oldest non-static way
      if (full) begin
        foreach (slot_members[entry.slot][i]) begin
          other = slot_members[entry.slot][i];
          if (other != entry) begin
            foreach (other.states[j]) if (other.states[j].present && !other.states[j].fixed && !other.states[j].age) begin
              other.add(ABSENT);
              break;
            end
          end
        end
      end
      previous = entry.states;
      updated.delete();
      foreach (previous[i]) begin
        state = previous[i];
        if (state.present && state.fixed) begin
          updated.push_back(state);
        end else begin
          if (stale || (full && !state.present)) updated.push_back(state);
          if (swept || aged) updated.push_back(ABSENT);
          state = '{present: 1'b1, port: s[1:0], fixed: 1'b0, age: 1'b1};
          updated.push_back(state);
          if (aged) updated.push_back('{present: 1'b1, port: s[1:0], fixed: 1'b0, age: 1'b0});
        end
      end
      entry.states.delete();
      foreach (updated[i]) entry.add(updated[i]);
      span = new(now + LEARN_SLACK);
      entry.retire(previous, span);
      entry.last_learn = now;
    endfunction

    // flush of a port mask, requested at now and bounded by the specification
    function fe_span flush(logic [3:0] ports, longint now);
      fe_span span;
      station_t previous[$];
      station_t state;
      fe_station entry;
      span = new(now + FLUSH_BOUND);
      flushes.push_back(span);
      flush_ports.push_back(ports);
      flush_begin.push_back(now);
      foreach (stations[key]) begin
        entry = stations[key];

        // a learn still on its way carries the old epoch and may be dropped
        if (entry.last_learn + LEARN_SLACK >= now) begin
          foreach (entry.recent[i]) if (entry.recent_span[i].expiry >= now) entry.add(entry.recent[i]);
        end
        previous = entry.states;
        entry.states.delete();
        foreach (previous[i]) begin
          state = previous[i];
          if (state.present && !state.fixed && ports[state.port]) state = ABSENT;
          entry.add(state);
        end
        entry.retire(previous, span);
      end
      return span;
    endfunction

    // aging sweeps that may run any number of times, in part, until the span ends
    function void age(fe_span span);
      station_t previous[$];
      station_t state;
      fe_station entry;
      agings.push_back(span);
      foreach (stations[key]) begin
        entry = stations[key];
        previous = entry.states;
        foreach (previous[i]) begin
          state = previous[i];
          if (state.present && !state.fixed) begin
            state.age = 1'b0;
            entry.add(state);
            entry.add(ABSENT);
          end
        end
        entry.retire(previous, span);
      end
    endfunction

    // management write of a known-empty way or of an entry the model knows
    function void install(logic [59:0] key, station_t state, longint now);
      fe_station entry;
      station_t previous[$];
      fe_span span;
      entry = station(key);
      previous = entry.states;
      entry.states.delete();
      entry.add(state);
      span = new(now + 2);
      entry.retire(previous, span);
    endfunction

    function bit allowed(station_t state, station_t seen[$]);
      foreach (seen[i]) if (!differs(state, seen[i])) return 1;
      return 0;
    endfunction

    // bucket read back through the management port: every way against the model from its own read
    function string check_bucket(logic [9:0] slot, logic [63:0] ways[4], longint from[4]);
      logic [59:0] key;
      station_t state;
      station_t seen[$];
      fe_station entry;
      int found[logic [59:0]];
      string message;
      message = "";
      for (int w = 0; w < 4; w++) begin
        if (unknown(ways[w])) begin
          message = {message, $sformatf(" way %0d holds unknown bits (%h);", w, ways[w])};
        end else if (ways[w][56]) begin
          key = {ways[w][15:4], ways[w][63:16]};
          key[40] = 1'b0;
          state = '{present: 1'b1, port: ways[w][3:2], fixed: ways[w][1], age: ways[w][0]};
          if (fe_keys::key_slot(key) != slot)
            message = {message, $sformatf(" way %0d holds key %h of slot %h;", w, key, fe_keys::key_slot(key))};
          if (found.exists(key)) message = {message, $sformatf(" key %h in two ways;", key)};
          found[key] = w;
          visible(key, from[w], seen);
          if (!allowed(state, seen)) begin
            message = {message, $sformatf(" way %0d key %h reads %s, model allows", w, key, show_station(state))};
            foreach (seen[i]) message = {message, " ", show_station(seen[i])};
            message = {message, ";"};
          end
        end else if (differs(ways[w], '0)) begin
          message = {message, $sformatf(" way %0d invalid but not zero (%h);", w, ways[w])};
        end
      end
      foreach (slot_members[slot][i]) begin
        entry = slot_members[slot][i];
        if (entry.surely_present() && !found.exists(entry.key)) begin
          visible(entry.key, from[0], seen);
          if (!allowed(ABSENT, seen)) message = {message, $sformatf(" key %h (%s) missing;", entry.key, show_station(entry.states[0]))};
        end
      end
      if (message != "") return $sformatf("bucket %0d of bank %0d:%s", slot[7:0], slot[9:8], message);
      return "";
    endfunction

    function void prune(longint now);
      longint oldest;
      block_event_t kept[$];
      oldest = oldest_pending(now);
      foreach (stations[key]) stations[key].prune(oldest);
      foreach (block_history[i]) if (block_history[i].span.expiry >= oldest) kept.push_back(block_history[i]);
      block_history = kept;
    endfunction
  endclass

endpackage
