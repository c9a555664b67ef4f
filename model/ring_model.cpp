#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

// RING GEOMETRY
constexpr int STOPS = 8;
constexpr int POSITIONS = 10;
constexpr int QUEUE_DEPTH = 8;
constexpr int CW = 0;
constexpr int CCW = 1;
constexpr int ENTRIES = STOPS * 2;
constexpr long SEQ_SPACE = 32;

// Each direction is a loop of ten registers: eight stop registers and the
// two wrap-around registers of the top.
const int stop_position[2][STOPS] = {
    {0, 1, 2, 3, 5, 6, 7, 8},
    {0, 9, 8, 7, 5, 4, 3, 2},
};

enum MessageKind { MSG_NONE = 0, MSG_CREDIT = 1, MSG_REQUEST = 2, MSG_GRANT = 3, MSG_RETRY = 4, MSG_SWITCH = 5 };

struct Flit {
  bool valid = false;
  int dest = 0, src = 0, cls = 0;
  long seq = 0;
  int occ = 0, relay_stop = 0, relay_dir = 0, relay_est = 0;
  long accepted = 0, staged = 0;
};

struct Message {
  int kind = MSG_NONE;
  int from = 0, to = 0, cls = 0;
  long value = 0;
  long queued = 0;
};

struct Slot {
  Flit flit;
  Message msg;
  int rsv = -1;   // data half reservation, stop number or -1
  int mrsv = -1;  // message half reservation
};

struct Config {
  int depth = 12;
  int credits = 3;
  int weight_hop = 1, weight_est = 1, margin = 2;
  int filter_shift = 2, decay_shift = 4;
  int classmap = 0xC;
  int starve_limit = 16;
  bool reservation = true;
  bool decay = true;
  bool idle_takes_cheaper = true;
};

struct Flow {
  int dir = CW;
  long next_seq = 0;
  bool request_out = false;
  int request_dir = CW;
  int retry_wait = 0;
  bool switch_waiting = false;  // switch message not yet on the ring
};

struct Stop {
  // injection side
  std::deque<Flit> queue;
  Flit staging[2];
  int staged_wait[2] = {0, 0};
  bool holds_mark[2] = {false, false};
  bool holds_message_mark[2] = {false, false};
  int credits[STOPS] = {};
  Flow flows[STOPS][2];
  std::deque<Message> outbox[2];

  // estimates
  int est[STOPS][2] = {};
  int idle_cycles[STOPS][2] = {};
  uint32_t history[2] = {0, 0};
  int relay_pointer[2] = {0, 0};
  int preferred[STOPS] = {};

  // ejection side
  long expected[STOPS][2] = {};
  std::vector<Flit> buffer;
  bool free_two = true;
  Flit eject;
  bool eject_ready = true;
  int owed_credits[STOPS] = {};
  int reversal_holder = -1;  // flow index src*2+cls or -1
  bool reversal_m_known = false;
  long reversal_m = 0;
  long reversal_since = 0;
};

struct Stats {
  long accepted[STOPS] = {};
  long delivered[STOPS] = {};
  long link_busy[2][STOPS] = {};
  long message_busy[2][STOPS] = {};
  long latency_sum = 0, latency_count = 0, latency_max = 0;
  long ring_latency_sum = 0;
  long bounces = 0, reversals = 0, retries = 0;
  long pair_delivered[STOPS][STOPS] = {};
  long max_circulating = 0;
  long max_reversal_hold = 0;
  long late_switches = 0;
  long max_staged_wait = 0;
  long cycles = 0;
};

class Ring {
 public:
  Config cfg;
  Stop stops[STOPS];
  Slot ring[2][POSITIONS];
  long now = 0;
  Stats stats;
  std::mt19937_64 rng;
  int position_stop[2][POSITIONS];
  long last_delivery_latency = 0;
  long last_accepted[STOPS][STOPS][2] = {};

  Ring(const Config& c, uint64_t seed) : cfg(c), rng(seed) {
    for (int d = 0; d < 2; d++) {
      for (int p = 0; p < POSITIONS; p++) position_stop[d][p] = -1;
      for (int s = 0; s < STOPS; s++) position_stop[d][stop_position[d][s]] = s;
    }
    for (int s = 0; s < STOPS; s++) {
      for (int t = 0; t < STOPS; t++) {
        stops[s].credits[t] = cfg.credits;
        for (int c = 0; c < 2; c++) stops[s].flows[t][c].dir = tie_direction(s);
        stops[s].preferred[t] = tie_direction(s);
      }
    }
  }

  static int tie_direction(int s) { return (s % 2 == 0) ? CW : CCW; }

  static int next_stop(int s, int d) { return d == CW ? (s + 1) % STOPS : (s + STOPS - 1) % STOPS; }
  static int previous_stop(int s, int d) { return next_stop(s, 1 - d); }

  static int cycles_between(int s, int t, int d) {
    int a = stop_position[d][s], b = stop_position[d][t];
    if (d == CW) return (b - a + POSITIONS) % POSITIONS;
    return (b - a + POSITIONS) % POSITIONS;
  }

  int cost(int s, int t, int d) const {
    int sum = 0;
    for (int k = s; k != t; k = next_stop(k, d)) sum += stops[s].est[k][d];
    return cfg.weight_hop * cycles_between(s, t, d) + cfg.weight_est * sum;
  }

  int occupancy(int s, int d) const { return __builtin_popcount(stops[s].history[d] & 0x7fff); }

  // Shortest way by cycles, ties by source parity.  Used for replies.
  static int reply_direction(int from, int to) {
    int cw = cycles_between(from, to, CW), ccw = cycles_between(from, to, CCW);
    if (cw != ccw) return cw < ccw ? CW : CCW;
    return tie_direction(from);
  }

  void filter(int& entry, int field) {
    int delta = field - entry;
    if (delta > 0) entry += (delta + (1 << cfg.filter_shift) - 1) >> cfg.filter_shift;
    if (delta < 0) entry -= ((-delta) + (1 << cfg.filter_shift) - 1) >> cfg.filter_shift;
  }

  void send(int s, int d, Message m) {
    m.queued = now;
    stops[s].outbox[d].push_back(m);
  }

  // DESTINATION MESSAGE HANDLING
  void take_message(int s, const Message& m) {
    Stop& st = stops[s];
    switch (m.kind) {
      case MSG_CREDIT:
        st.credits[m.from] += (int)m.value;
        if (st.credits[m.from] > cfg.credits) {
          fprintf(stderr, "credit overflow at stop %d from %d\n", s, m.from);
          exit(2);
        }
        break;
      case MSG_REQUEST: {
        Message answer;
        answer.from = s;
        answer.to = m.from;
        answer.cls = m.cls;
        if (st.reversal_holder < 0) {
          st.reversal_holder = m.from * 2 + m.cls;
          st.reversal_m_known = false;
          st.reversal_since = now;
          answer.kind = MSG_GRANT;
        } else {
          answer.kind = MSG_RETRY;
          stats.retries++;
        }
        send(s, reply_direction(s, m.from), answer);
        break;
      }
      case MSG_GRANT: {
        Flow& f = st.flows[m.from][m.cls];
        f.request_out = false;
        f.dir = 1 - f.request_dir;
        f.switch_waiting = true;
        Message sw;
        sw.kind = MSG_SWITCH;
        sw.from = s;
        sw.to = m.from;
        sw.cls = m.cls;
        sw.value = f.next_seq;
        send(s, f.dir, sw);
        stats.reversals++;
        break;
      }
      case MSG_RETRY: {
        Flow& f = st.flows[m.from][m.cls];
        f.request_out = false;
        f.retry_wait = 32;
        break;
      }
      case MSG_SWITCH:
        if (st.reversal_holder != m.from * 2 + m.cls) {
          fprintf(stderr, "switch without grant at stop %d\n", s);
          exit(2);
        }
        st.reversal_m_known = true;
        st.reversal_m = m.value;
        // A flow that turned back while idle can deliver flit m ahead of its
        // switch message, so expected at or past m (5-bit compare) returns
        // the credit here.
        if (((st.expected[m.from][m.cls] - m.value) & (SEQ_SPACE - 1)) < SEQ_SPACE / 2) {
          stats.late_switches += st.expected[m.from][m.cls] != m.value;
          st.reversal_holder = -1;
          st.reversal_m_known = false;
        }
        break;
      default:
        fprintf(stderr, "unexpected message kind %d\n", m.kind);
        exit(2);
    }
  }

  bool in_order(int s, const Flit& f) const { return stops[s].expected[f.src][f.cls] == f.seq; }

  void load_eject(int s, const Flit& f) {
    Stop& st = stops[s];
    st.eject = f;
    st.eject.valid = true;
    st.expected[f.src][f.cls]++;
  }

  void step() {
    // ESTIMATES AND MESSAGES ARRIVING
    for (int d = 0; d < 2; d++) {
      for (int s = 0; s < STOPS; s++) {
        Slot& slot = ring[d][stop_position[d][s]];
        Stop& st = stops[s];
        if (slot.flit.valid) {
          int driver = previous_stop(s, d);
          if (driver != s) {
            filter(st.est[driver][d], slot.flit.occ);
            st.idle_cycles[driver][d] = 0;
          }
          if (slot.flit.relay_stop != s) {
            filter(st.est[slot.flit.relay_stop][slot.flit.relay_dir], slot.flit.relay_est);
            st.idle_cycles[slot.flit.relay_stop][slot.flit.relay_dir] = 0;
          }
        }
      }
    }

    // Messages first, so a switch message is seen before a flit of the same cycle.
    for (int d = 0; d < 2; d++) {
      for (int s = 0; s < STOPS; s++) {
        Slot& slot = ring[d][stop_position[d][s]];
        if (slot.msg.kind != MSG_NONE && slot.msg.to == s) {
          take_message(s, slot.msg);
          slot.msg.kind = MSG_NONE;
        }
      }
    }

    // EJECT REGISTER DRAIN
    bool eject_free[STOPS];
    for (int s = 0; s < STOPS; s++) {
      Stop& st = stops[s];
      if (st.eject.valid && st.eject_ready) {
        long latency = now - st.eject.accepted;
        stats.latency_sum += latency;
        stats.ring_latency_sum += now - st.eject.staged;
        stats.latency_count++;
        stats.latency_max = std::max(stats.latency_max, latency);
        last_delivery_latency = latency;
        stats.delivered[s]++;
        stats.pair_delivered[st.eject.src][s]++;
        long& last = last_accepted[st.eject.src][s][st.eject.cls];
        if (st.eject.accepted < last) {
          fprintf(stderr, "order broken in flow %d->%d class %d\n", st.eject.src, s, st.eject.cls);
          exit(2);
        }
        last = st.eject.accepted;
        st.owed_credits[st.eject.src]++;
        st.eject.valid = false;
      }
      eject_free[s] = !st.eject.valid;
    }

    // TAKE OFF, INJECT, RESERVE
    bool loaded[STOPS] = {};
    for (int d = 0; d < 2; d++) {
      for (int s = 0; s < STOPS; s++) {
        Slot& slot = ring[d][stop_position[d][s]];
        Stop& st = stops[s];
        bool cleared_for_inject = !slot.flit.valid;

        if (slot.flit.valid && slot.flit.dest == s) {
          const Flit& f = slot.flit;
          bool order = in_order(s, f);
          if (st.free_two) {
            cleared_for_inject = true;
            if (order && eject_free[s] && !loaded[s]) {
              load_eject(s, f);
              loaded[s] = true;
            } else {
              st.buffer.push_back(f);
            }
            slot.flit.valid = false;
          } else if (order && eject_free[s] && !loaded[s]) {
            // Bypass frees the slot too late for the inject select, so it leaves empty.
            load_eject(s, f);
            loaded[s] = true;
            slot.flit.valid = false;
          } else {
            stats.bounces++;
          }
        }

        // data half
        bool usable = slot.rsv < 0 || slot.rsv == s;
        if (st.staging[d].valid && cleared_for_inject && usable) {
          Flit f = st.staging[d];
          f.valid = true;
          slot.flit = f;
          stats.max_staged_wait = std::max<long>(stats.max_staged_wait, st.staged_wait[d]);
          st.staging[d].valid = false;
          st.staged_wait[d] = 0;
          if (slot.rsv == s) {
            slot.rsv = -1;
            st.holds_mark[d] = false;
          }
        } else if (slot.rsv == s && !slot.flit.valid && !st.staging[d].valid) {
          slot.rsv = -1;
          st.holds_mark[d] = false;
        } else if (st.staging[d].valid) {
          st.staged_wait[d]++;
          if (cfg.reservation && st.staged_wait[d] >= cfg.starve_limit && !st.holds_mark[d] &&
              slot.flit.valid && slot.rsv < 0) {
            slot.rsv = s;
            st.holds_mark[d] = true;
          }
        }

        // message half
        bool message_usable = slot.mrsv < 0 || slot.mrsv == s;
        if (!st.outbox[d].empty()) {
          if (slot.msg.kind == MSG_NONE && message_usable) {
            Message m = st.outbox[d].front();
            st.outbox[d].pop_front();
            slot.msg = m;
            if (m.kind == MSG_SWITCH) st.flows[m.to][m.cls].switch_waiting = false;
            if (slot.mrsv == s) {
              slot.mrsv = -1;
              st.holds_message_mark[d] = false;
            }
          } else if (cfg.reservation && now - st.outbox[d].front().queued >= cfg.starve_limit &&
                     !st.holds_message_mark[d] && slot.msg.kind != MSG_NONE && slot.mrsv < 0) {
            slot.mrsv = s;
            st.holds_message_mark[d] = true;
          }
        } else if (slot.mrsv == s && slot.msg.kind == MSG_NONE) {
          slot.mrsv = -1;
          st.holds_message_mark[d] = false;
        }

        // outgoing header and occupancy
        st.history[d] = ((st.history[d] << 1) | (slot.flit.valid ? 1u : 0u)) & 0x7fff;
        if (slot.flit.valid) {
          stats.link_busy[d][s]++;
          slot.flit.occ = occupancy(s, d);
          int entry = st.relay_pointer[d];
          st.relay_pointer[d] = (entry + 1) % ENTRIES;
          slot.flit.relay_stop = entry / 2;
          slot.flit.relay_dir = entry % 2;
          slot.flit.relay_est = st.est[entry / 2][entry % 2];
        }
        if (slot.msg.kind != MSG_NONE) stats.message_busy[d][s]++;
      }
    }

    // BUFFER TO EJECT REGISTER
    for (int s = 0; s < STOPS; s++) {
      Stop& st = stops[s];
      if ((int)st.buffer.size() > cfg.depth) {
        fprintf(stderr, "reorder buffer overflow at stop %d\n", s);
        exit(2);
      }
      if (eject_free[s] && !loaded[s]) {
        for (size_t i = 0; i < st.buffer.size(); i++) {
          if (in_order(s, st.buffer[i])) {
            load_eject(s, st.buffer[i]);
            st.buffer.erase(st.buffer.begin() + i);
            break;
          }
        }
      }
      st.free_two = cfg.depth - (int)st.buffer.size() >= 2;
    }

    // REVERSAL CREDIT RETURN
    for (int s = 0; s < STOPS; s++) {
      Stop& st = stops[s];
      if (st.reversal_holder >= 0) {
        stats.max_reversal_hold = std::max(stats.max_reversal_hold, now - st.reversal_since);
        int src = st.reversal_holder / 2, cls = st.reversal_holder % 2;
        if (st.reversal_m_known && st.expected[src][cls] == st.reversal_m) st.reversal_holder = -1;
      }
    }

    // CREDIT RETURNS OWED
    for (int s = 0; s < STOPS; s++) {
      Stop& st = stops[s];
      for (int src = 0; src < STOPS; src++) {
        if (st.owed_credits[src] == 0) continue;
        int d = reply_direction(s, src);
        bool pending = false;
        for (auto& m : st.outbox[d])
          if (m.kind == MSG_CREDIT && m.to == src) {
            m.value += st.owed_credits[src];
            pending = true;
          }
        if (!pending) {
          Message m;
          m.kind = MSG_CREDIT;
          m.from = s;
          m.to = src;
          m.value = st.owed_credits[src];
          send(s, d, m);
        }
        st.owed_credits[src] = 0;
      }
    }

    // ESTIMATES, OWN ENTRIES AND DECAY
    for (int s = 0; s < STOPS; s++) {
      Stop& st = stops[s];
      for (int k = 0; k < STOPS; k++)
        for (int d = 0; d < 2; d++) {
          if (k == s) {
            st.est[k][d] = occupancy(s, d);
            continue;
          }
          if (!cfg.decay) continue;
          if (++st.idle_cycles[k][d] >= (1 << cfg.decay_shift)) {
            st.idle_cycles[k][d] = 0;
            if (st.est[k][d] > 0) st.est[k][d]--;
          }
        }
    }

    // DIRECTION CHOICE AND REVERSAL REQUESTS
    for (int s = 0; s < STOPS; s++) {
      Stop& st = stops[s];
      int next_preferred[STOPS];
      for (int t = 0; t < STOPS; t++) {
        if (t == s) continue;
        int cw = cost(s, t, CW), ccw = cost(s, t, CCW);
        next_preferred[t] = cw < ccw ? CW : (ccw < cw ? CCW : tie_direction(s));
        for (int c = 0; c < 2; c++) {
          Flow& f = st.flows[t][c];
          if (f.retry_wait > 0) f.retry_wait--;
          if (f.request_out || f.switch_waiting) continue;
          bool idle = st.credits[t] == cfg.credits;
          if (idle && cfg.idle_takes_cheaper) {
            f.dir = st.preferred[t];
            continue;
          }
          int here = f.dir == CW ? cw : ccw;
          int other = f.dir == CW ? ccw : cw;
          if (!idle && other + cfg.margin < here && f.retry_wait == 0) {
            Message m;
            m.kind = MSG_REQUEST;
            m.from = s;
            m.to = t;
            m.cls = c;
            f.request_out = true;
            f.request_dir = f.dir;
            send(s, f.dir, m);
          }
        }
      }
      for (int t = 0; t < STOPS; t++)
        if (t != s) st.preferred[t] = next_preferred[t];
    }

    // STAGING REFILL
    for (int s = 0; s < STOPS; s++) {
      Stop& st = stops[s];
      for (int d = 0; d < 2; d++) {
        if (st.staging[d].valid) continue;
        for (auto it = st.queue.begin(); it != st.queue.end(); ++it) {
          Flow& f = st.flows[it->dest][it->cls];
          if (f.dir != d || f.switch_waiting || st.credits[it->dest] == 0) continue;
          Flit flit = *it;
          flit.valid = true;
          flit.seq = f.next_seq++;
          flit.staged = now + 1;
          st.credits[it->dest]--;
          st.staging[d] = flit;
          st.staged_wait[d] = 0;
          st.queue.erase(it);
          break;
        }
      }
    }

    // SHIFT
    for (int d = 0; d < 2; d++) {
      Slot last = ring[d][POSITIONS - 1];
      for (int p = POSITIONS - 1; p > 0; p--) ring[d][p] = ring[d][p - 1];
      ring[d][0] = last;
    }

    // circulating count per destination
    for (int t = 0; t < STOPS; t++) {
      long n = 0;
      for (int d = 0; d < 2; d++)
        for (int p = 0; p < POSITIONS; p++)
          if (ring[d][p].flit.valid && ring[d][p].flit.dest == t) n++;
      stats.max_circulating = std::max(stats.max_circulating, n);
    }

    now++;
    stats.cycles++;
  }

  // INJECTION PORT
  bool ready(int s) const { return (int)stops[s].queue.size() < QUEUE_DEPTH; }

  void accept(int s, int dest, int type) {
    Flit f;
    f.dest = dest;
    f.src = s;
    f.cls = (cfg.classmap >> type) & 1;
    f.accepted = now;
    stops[s].queue.push_back(f);
    stats.accepted[s]++;
  }

  bool idle() const {
    for (int s = 0; s < STOPS; s++) {
      const Stop& st = stops[s];
      if (!st.queue.empty() || st.staging[0].valid || st.staging[1].valid || st.eject.valid || !st.buffer.empty())
        return false;
    }
    for (int d = 0; d < 2; d++)
      for (int p = 0; p < POSITIONS; p++)
        if (ring[d][p].flit.valid) return false;
    return true;
  }
};

// TRAFFIC

struct Offer {
  bool valid = false;
  int dest = 0, type = 0;
};

// The agent holds an offered flit until the stop accepts it.
struct Agent {
  Offer held;
};

static int uniform_dest(std::mt19937_64& rng, int s, int avoid = -1) {
  for (;;) {
    int t = (int)(rng() % STOPS);
    if (t != s && t != avoid) return t;
  }
}

static void run_cycles(Ring& r, std::vector<Agent>& agents, long cycles,
                       const std::function<Offer(int)>& make_offer) {
  for (long i = 0; i < cycles; i++) {
    bool ready[STOPS];
    for (int s = 0; s < STOPS; s++) ready[s] = r.ready(s);
    r.step();
    for (int s = 0; s < STOPS; s++) {
      if (!agents[s].held.valid) agents[s].held = make_offer(s);
      if (agents[s].held.valid && ready[s]) {
        r.accept(s, agents[s].held.dest, agents[s].held.type);
        agents[s].held.valid = false;
      }
    }
  }
}

// SUSTAINED RUN

struct Result {
  double least_rate = 0, mean_rate = 0;
  double link_mean = 0, link_max = 0, message_mean = 0;
  double latency = 0, ring_latency = 0;
  double bounces = 0, reversals = 0, late_switches = 0;
  long max_circulating = 0, max_reversal_hold = 0;
};

static Result sustained(const Config& cfg, uint64_t seed, long warmup, long window) {
  Ring r(cfg, seed);
  std::vector<Agent> agents(STOPS);
  std::mt19937_64 traffic(seed * 7919 + 1);
  auto offer = [&](int s) {
    Offer o;
    o.valid = true;
    o.dest = uniform_dest(traffic, s);
    o.type = (int)(traffic() % 4);
    return o;
  };
  run_cycles(r, agents, warmup, offer);
  Stats before = r.stats;
  run_cycles(r, agents, window, offer);
  const Stats& after = r.stats;

  Result res;
  res.least_rate = 1e9;
  double total = 0, busy = 0, message = 0;
  for (int s = 0; s < STOPS; s++) {
    double rate = double(after.accepted[s] - before.accepted[s]) / window;
    res.least_rate = std::min(res.least_rate, rate);
    total += rate;
    for (int d = 0; d < 2; d++) {
      double b = double(after.link_busy[d][s] - before.link_busy[d][s]) / window;
      busy += b;
      res.link_max = std::max(res.link_max, b);
      message += double(after.message_busy[d][s] - before.message_busy[d][s]) / window;
    }
  }
  res.mean_rate = total / STOPS;
  res.link_mean = busy / (2 * STOPS);
  res.message_mean = message / (2 * STOPS);
  long n = after.latency_count - before.latency_count;
  res.latency = double(after.latency_sum - before.latency_sum) / n;
  res.ring_latency = double(after.ring_latency_sum - before.ring_latency_sum) / n;
  res.bounces = double(after.bounces - before.bounces) / window;
  res.reversals = double(after.reversals - before.reversals) / window;
  res.late_switches = double(after.late_switches - before.late_switches) / window;
  res.max_circulating = after.max_circulating;
  res.max_reversal_hold = after.max_reversal_hold;
  return res;
}

static void throughput_table(const Config& base, long warmup, long window, int seeds) {
  printf("%-4s %-3s %-9s %-8s %-10s %-9s %-9s %-8s %-8s %-8s %-9s %-9s %-9s %s\n", "D", "K", "7K-D", "least", "mean", "link",
         "linkmax", "msglink", "latency", "ring", "bounce", "reversal", "late", "hold");
  for (int depth : {8, 12}) {
    for (int k = 1; k <= 4; k++) {
      Config cfg = base;
      cfg.depth = depth;
      cfg.credits = k;
      Result sum;
      double least = 1e9;
      for (int seed = 1; seed <= seeds; seed++) {
        Result r = sustained(cfg, seed, warmup, window);
        least = std::min(least, r.least_rate);
        sum.mean_rate += r.mean_rate / seeds;
        sum.link_mean += r.link_mean / seeds;
        sum.link_max = std::max(sum.link_max, r.link_max);
        sum.message_mean += r.message_mean / seeds;
        sum.latency += r.latency / seeds;
        sum.ring_latency += r.ring_latency / seeds;
        sum.bounces += r.bounces / seeds;
        sum.reversals += r.reversals / seeds;
        sum.late_switches += r.late_switches / seeds;
        sum.max_reversal_hold = std::max(sum.max_reversal_hold, r.max_reversal_hold);
      }
      printf("%-4d %-3d %-9d %-8.3f %-10.3f %-9.3f %-9.3f %-8.3f %-8.1f %-8.1f %-9.3f %-9.4f %-9.5f %ld\n", depth, k,
             7 * k - depth, least, sum.mean_rate, sum.link_mean, sum.link_max, sum.message_mean, sum.latency,
             sum.ring_latency, sum.bounces, sum.reversals, sum.late_switches, sum.max_reversal_hold);
    }
  }
}

// C1: STARVATION PATTERN

static void starve_case(int k, bool reservation) {
  Config cfg;
  cfg.credits = k;
  cfg.weight_est = 0;
  cfg.reservation = reservation;
  Ring r(cfg, 11);
  std::vector<Agent> agents(STOPS);
  int turn = 0;
  long offered_at = -1;
  auto offer = [&](int s) {
    Offer o;
    if (s == 0) {
      o.valid = true;
      o.dest = 2 + (turn++ % 3);
    } else if (s == 6 || s == 7) {
      o.valid = true;
      o.dest = 2;
    } else if (s == 1) {
      o.valid = true;
      o.dest = 2;
    }
    return o;
  };
  (void)offered_at;
  run_cycles(r, agents, 20000, offer);
  printf("C1 K=%d reservation=%d: stop1 accepted %ld, delivered 1->2 %ld, 0->* %ld, 6->2 %ld, 7->2 %ld, longest staging wait %ld cycles, link 1->2 busy %.3f\n",
         k, reservation, r.stats.accepted[1], r.stats.pair_delivered[1][2],
         r.stats.pair_delivered[0][2] + r.stats.pair_delivered[0][3] + r.stats.pair_delivered[0][4], r.stats.pair_delivered[6][2],
         r.stats.pair_delivered[7][2], r.stats.max_staged_wait, double(r.stats.link_busy[CW][1]) / r.stats.cycles);
}

// C3: STALLED EJECT PORT

enum StallTraffic { STALL_UNIFORM, STALL_AVOID, STALL_ONLY };

static const char* stall_traffic_name[] = {"include stop 5", "avoid stop 5", "send only to stop 5"};

// Stop 1 sends only to stop 2 and the others draw destinations evenly, with
// or without the stalled stop.  In the last pattern every stop sends only to
// the stalled stop, which is the worst case for the circulating count.
static void stall_case(int depth, int k, StallTraffic traffic_kind) {
  Config cfg;
  cfg.depth = depth;
  cfg.credits = k;
  const int stalled = 5;
  Ring r(cfg, 5);
  std::vector<Agent> agents(STOPS);
  std::mt19937_64 traffic(99);
  auto offer = [&](int s) {
    Offer o;
    o.valid = s != stalled || traffic_kind != STALL_ONLY;
    if (traffic_kind == STALL_ONLY)
      o.dest = stalled;
    else
      o.dest = s == 1 ? 2 : uniform_dest(traffic, s, traffic_kind == STALL_AVOID ? stalled : -1);
    o.type = (int)(traffic() % 4);
    return o;
  };
  run_cycles(r, agents, 2000, offer);
  r.stops[stalled].eject_ready = false;

  // count flits for the stalled stop over the whole stall
  long circulating[2] = {0, 0}, both = 0;
  Stats middle;
  for (long i = 0; i < 2000; i++) {
    if (i == 1000) middle = r.stats;
    run_cycles(r, agents, 1, offer);
    long n[2] = {0, 0};
    for (int d = 0; d < 2; d++)
      for (int p = 0; p < POSITIONS; p++)
        if (r.ring[d][p].flit.valid && r.ring[d][p].flit.dest == stalled) n[d]++;
    for (int d = 0; d < 2; d++) circulating[d] = std::max(circulating[d], n[d]);
    both = std::max(both, n[0] + n[1]);
  }
  Stats late = r.stats;
  const Stop& held = r.stops[stalled];
  printf("C3 D=%d K=%d, others %s: accepted per stop in stall cycles 1000 to 2000:", depth, k,
         stall_traffic_name[traffic_kind]);
  for (int s = 0; s < STOPS; s++) printf(" %.3f", double(late.accepted[s] - middle.accepted[s]) / 1000);
  printf("\n   1->2 delivered %ld, flits for stop 5 circulating at most %ld (clockwise %ld, counterclockwise %ld), 7K-D = %d, held at the end %zu buffered + %d eject\n",
         late.pair_delivered[1][2] - middle.pair_delivered[1][2], both, circulating[CW], circulating[CCW], 7 * k - depth,
         held.buffer.size(), held.eject.valid ? 1 : 0);
  r.stops[stalled].eject_ready = true;
  run_cycles(r, agents, 3000, offer);
  double least = 1e9;
  for (int s = 0; s < STOPS; s++)
    if (s != 1 && s != stalled) least = std::min(least, double(r.stats.accepted[s] - late.accepted[s]) / 3000);
  printf("   after release, 3000 cycles: least rate of the other stops %.3f, stop 1 %.3f, stop 5 delivered %ld\n", least,
         double(r.stats.accepted[1] - late.accepted[1]) / 3000, r.stats.delivered[stalled] - late.delivered[stalled]);
}

// C5: LATENCY AFTER BURST AND IDLE

static long lone_flit(Ring& r, int src, int dest) {
  std::vector<Agent> agents(STOPS);
  bool sent = false;
  auto offer = [&](int s) {
    Offer o;
    if (s == src && !sent) {
      o.valid = true;
      o.dest = dest;
      sent = true;
    }
    return o;
  };
  long before = r.stats.latency_count;
  for (int i = 0; i < 100 && r.stats.latency_count == before; i++) run_cycles(r, agents, 1, offer);
  return r.last_delivery_latency;
}

static void burst_case(bool decay, bool idle_rule, long gap) {
  Config cfg;
  cfg.decay = decay;
  cfg.idle_takes_cheaper = idle_rule;
  Ring r(cfg, 3);
  std::vector<Agent> agents(STOPS);
  std::mt19937_64 traffic(17);
  auto burst = [&](int s) {
    Offer o;
    o.valid = true;
    o.dest = (s + 1) % STOPS;
    o.type = (int)(traffic() % 4);
    return o;
  };
  run_cycles(r, agents, 3000, burst);
  int reversed = 0;
  for (int s = 0; s < STOPS; s++)
    for (int c = 0; c < 2; c++)
      if (r.stops[s].flows[(s + 1) % STOPS][c].dir == CCW) reversed++;
  auto none = [&](int) { return Offer(); };
  // drain the agents' held flits first
  for (auto& a : agents) a.held.valid = false;
  run_cycles(r, agents, gap, none);
  int frozen = 0;
  for (int s = 0; s < STOPS; s++)
    for (int k = 0; k < STOPS; k++)
      for (int d = 0; d < 2; d++)
        if (k != s && r.stops[s].est[k][d] > 0) frozen++;
  printf("C5 decay=%d idle_rule=%d gap=%ld: next-stop flows reversed after burst %d of 16, nonzero entries after gap %d, idle=%d, lone flit latency:",
         decay, idle_rule, gap, reversed, frozen, r.idle());
  long worst = 0;
  for (int s : {0, 1, 2, 4, 5, 6}) {
    long l = lone_flit(r, s, s + 1);
    worst = std::max(worst, l);
    printf(" %d->%d %ld", s, s + 1, l);
    run_cycles(r, agents, 50, none);
  }
  long two_hop = lone_flit(r, 0, 2);
  printf(" | 0->2 %ld | worst next-stop %ld\n", two_hop, worst);
}

int main(int argc, char** argv) {
  std::string what = argc > 1 ? argv[1] : "all";
  long window = argc > 2 ? atol(argv[2]) : 50000;
  Config base;
  if (getenv("WEIGHT_EST")) base.weight_est = atoi(getenv("WEIGHT_EST"));
  if (getenv("MARGIN")) base.margin = atoi(getenv("MARGIN"));
  long warmup = getenv("WARMUP") ? atol(getenv("WARMUP")) : 2000;
  if (what == "table" || what == "all") throughput_table(base, warmup, window, 3);
  if (what == "starve" || what == "all") {
    for (int k : {2, 3})
      for (bool rsv : {false, true}) starve_case(k, rsv);
  }
  if (what == "stall" || what == "all") {
    for (StallTraffic kind : {STALL_UNIFORM, STALL_AVOID, STALL_ONLY}) {
      stall_case(12, 3, kind);
      stall_case(8, 2, kind);
    }
  }
  if (what == "burst" || what == "all") {
    for (bool decay : {true, false})
      for (bool idle_rule : {true, false}) burst_case(decay, idle_rule, 400);
  }
  return 0;
}
