// cpe_front unit testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vcpe_front.h"
#include "verilated.h"

#include "cpe_model.c"

static int errors = 0;
static uint64_t cycle = 0;

#define CHECK(cond, ...)                                            \
  do {                                                              \
    if (!(cond)) {                                                  \
      if (errors < 20) {                                            \
        printf("front_tb: cycle %llu: ", (unsigned long long)cycle); \
        printf(__VA_ARGS__);                                        \
        printf("\n");                                               \
      }                                                             \
      errors++;                                                     \
    }                                                               \
  } while (0)

// Random numbers
static uint64_t rng_state = 1;

static uint32_t rnd()
{
  rng_state ^= rng_state << 13;
  rng_state ^= rng_state >> 7;
  rng_state ^= rng_state << 17;
  return (uint32_t)(rng_state >> 11);
}

static int rnd_below(int n) { return (int)(rnd() % (uint32_t)n); }
static bool chance(int percent) { return rnd_below(100) < percent; }

// Wide port access
template <std::size_t N>
static void put(VlWide<N> &w, int lsb, int bits, uint32_t v)
{
  for (int i = 0; i < bits; i++) {
    int b = lsb + i;
    uint32_t mask = 1u << (b & 31);
    if ((v >> i) & 1)
      w[b >> 5] |= mask;
    else
      w[b >> 5] &= ~mask;
  }
}

template <std::size_t N>
static uint32_t get(const VlWide<N> &w, int lsb, int bits)
{
  uint32_t v = 0;
  for (int i = 0; i < bits; i++) {
    int b = lsb + i;
    v |= ((w[b >> 5] >> (b & 31)) & 1u) << i;
  }
  return v;
}

// Test settings
struct Settings {
  std::string name = "rows";
  int luma_gap = 0;
  int nbr_gap = 0;
  int src_gap = 0;
  int north_gap = 0;
  int south_ready = 100;
  int south_hold = 0;
  int take_delay = 0;
  int take_floor = 0;
  int row_next_delay = 0;
  bool just_in_time = false;
  bool measure = false;
};

// Rows and regions of one run, with what the front must produce
struct Row {
  int ctus;
  int cfg_count;
  bool first, last;
};

struct Region {
  int row, ctu, index;
  int luma[16][16];
  int nbr[4][8];
  int dy[8][8];
  int above[3][8];
  int left[3][8];
  int d1[CPE_BLOCKS];
  int d2[CPE_BLOCKS];
  bool frees_slot;
};

struct Scenario {
  std::vector<Row> rows;
  std::vector<Region> regions;
  std::vector<uint64_t> north;
  std::vector<uint64_t> south;
  std::vector<int> row_begin;
  int junk_north = 0;
};

static void make_luma(Region &r, int style)
{
  int base = rnd_below(1024);
  int sx = rnd_below(121) - 60;
  int sy = rnd_below(121) - 60;
  int period = 2 + rnd_below(6);
  for (int y = 0; y < 16; y++) {
    for (int x = 0; x < 16; x++) {
      int v;
      switch (style) {
      case 0:
        v = rnd_below(1024);
        break;
      case 1:
        v = cpe_clip1(base + (sx * x + sy * y) / 4 + rnd_below(9) - 4);
        break;
      case 2:
        v = base;
        break;
      case 3:
        v = ((x / 2 + y / 2) & 1) ? 1023 : 0;
        break;
      case 4:
        v = ((x + (sx > 0 ? y : 0)) / period) & 1 ? base : 1023 - base;
        break;
      case 6:
        v = 60 * x;
        break;
      case 7:
        v = 500 + (y >= 8 && x >= 12 ? 40 : 0) + (y >= 12 && x < 8 ? 200 : 0);
        break;
      case 8:
        v = 60 * y;
        break;
      case 9:
        v = cpe_clip1(base + period * (x - y));
        break;
      default:
        v = base + (rnd_below(8) == 0 ? rnd_below(5) - 2 : 0);
        v = cpe_clip1(v);
        break;
      }
      r.luma[y][x] = v;
    }
  }
  for (int b = 0; b < 4; b++)
    for (int i = 0; i < 8; i++)
      r.nbr[b][i] = rnd_below(1024);
}

// Reference results from the model: DY, D1 and D2, neighbours, south words.
static void build_expected(Scenario &s)
{
  struct Edges {
    int bottom[3][8];
    int right[3][8];
  };
  std::vector<Edges> kept;
  int north_base = 0;
  int row = -1;

  for (auto &r : s.regions) {
    const Row &settings = s.rows[r.row];
    if (r.row != row) {
      row = r.row;
      kept.assign(16 * settings.ctus, Edges());
      if (r.row > 0 && !s.rows[r.row - 1].first)
        north_base += 24 * s.rows[r.row - 1].ctus;
    }
    cpe_downsample(r.luma, r.dy);
    for (int pass = 0; pass < 4; pass++) {
      for (int block = 0; block < cpe_pass_blocks(pass); block++) {
        cpe_geom g;
        int hist[CPE_BINS];
        int g_index = cpe_block_number(pass, block);
        cpe_block_geom(pass, block, &g);
        cpe_histogram(r.dy, &g, hist);
        cpe_top_two(hist, &r.d1[g_index], &r.d2[g_index]);
      }
    }

    int ry = r.index >> 2;
    int rx = r.index & 3;
    int slot = 16 * r.ctu + r.index;
    for (int p = 0; p < 3; p++) {
      for (int i = 0; i < 8; i++) {
        if (ry > 0) {
          r.above[p][i] = kept[slot - 4].bottom[p][i];
        } else if (settings.first) {
          r.above[p][i] = 512;
        } else {
          int w = 2 * p + i / 4;
          uint64_t word = s.north[north_base + 24 * r.ctu + 6 * rx + w];
          r.above[p][i] = (int)((word >> (10 * (i % 4))) & 1023);
        }
        if (rx > 0)
          r.left[p][i] = kept[slot - 1].right[p][i];
        else if (r.ctu > 0)
          r.left[p][i] = kept[slot - 13].right[p][i];
        else
          r.left[p][i] = 512;
      }
    }

    Edges &e = kept[slot];
    for (int i = 0; i < 8; i++) {
      e.bottom[CPE_Y][i] = r.dy[7][i];
      e.right[CPE_Y][i] = r.dy[i][7];
      e.right[CPE_CB][i] = r.nbr[0][i];
      e.right[CPE_CR][i] = r.nbr[1][i];
      e.bottom[CPE_CB][i] = r.nbr[2][i];
      e.bottom[CPE_CR][i] = r.nbr[3][i];
    }
    r.frees_slot = !settings.first && r.index == 3;
    if (!settings.last && ry == 3) {
      uint64_t words[CPE_SOUTH_WORDS];
      cpe_south_words(e.bottom[CPE_Y], e.bottom[CPE_CB], e.bottom[CPE_CR], words);
      for (auto w : words)
        s.south.push_back(w);
    }
  }
}

static Scenario make_scenario(const std::vector<Row> &rows, int styles_from, int styles_to)
{
  Scenario s;
  s.rows = rows;
  for (size_t n = 0; n < rows.size(); n++) {
    s.row_begin.push_back((int)s.regions.size());
    if (!rows[n].first) {
      for (int w = 0; w < 24 * rows[n].ctus; w++) {
        uint64_t word = ((uint64_t)rnd() << 32) | rnd();
        s.north.push_back(word);
      }
    }
    for (int c = 0; c < rows[n].ctus; c++) {
      for (int i = 0; i < 16; i++) {
        Region r;
        r.row = (int)n;
        r.ctu = c;
        r.index = i;
        make_luma(r, styles_from + rnd_below(styles_to - styles_from + 1));
        s.regions.push_back(r);
      }
    }
  }
  build_expected(s);
  return s;
}

// The bench: the front between a stand-in core, encoder and two copies
class Bench {
public:
  Bench(const Settings &settings) : s(settings), top(new Vcpe_front) {}

  void run_epoch(const Scenario &scenario, int reset_after);
  void finish() { top->final(); }

private:
  const Settings &s;
  std::unique_ptr<Vcpe_front> top;
  const Scenario *sc = nullptr;

  // stream positions
  size_t luma_beats = 0;
  size_t nbr_beats = 0;
  size_t north_words = 0;
  size_t south_words = 0;
  size_t taken = 0;
  size_t freed_words = 0;
  bool luma_fired = false;
  bool nbr_fired = false;
  bool north_fired = false;
  bool south_fired = false;
  bool done_seen = false;
  size_t junk_sent = 0;
  int take_wait = 0;
  bool record_seen = false;
  std::vector<uint32_t> snapshot;
  std::vector<uint64_t> taken_at;
  uint64_t packet_end = 0;
  uint64_t edge_latency = 0;

  // row settings written to the stand-in fabric
  size_t rows_written = 0;
  int row_next_wait = 0;
  int row_taken = 0;
  uint64_t since_reset = 0;
  int loaded_wait = 0;

  // stand-in core for the source banks
  struct Pass {
    int bank;
    uint32_t beat[16][8];
  };
  std::deque<Pass> passes;
  int src_count = 16;
  int src_bank = 0;
  bool src_granted = false;
  int grant_wait = 0;
  int done_wait = -1;
  uint32_t src_stream[8];
  bool src_fired = false;
  bool bank_busy[2] = {false, false};
  struct Read {
    int bank, beat, wait;
    uint32_t expected[8];
  };
  std::deque<Pass> read_jobs;
  std::vector<int> read_order;
  std::deque<Read> reads_in_flight;
  int passes_done = 0;

  uint64_t last_progress = 0;
  bool south_stalled = false;
  uint64_t south_held = 0;
  int south_hold_left = 0;

  void reset(int cycles);
  void drive();
  void observe();
  void after_edge();
  void check_record();
  void new_src_beat();
};

void Bench::reset(int cycles)
{
  top->rst = 1;
  top->cfg_loaded = 0;
  top->s_luma_tvalid = 0;
  top->s_nbr_tvalid = 0;
  top->s_src_tvalid = 0;
  top->north_valid = 0;
  top->south_ready = 0;
  top->rr_take = 0;
  top->src_grant = 0;
  top->src_rd_en = 0;
  for (int i = 0; i < cycles; i++) {
    top->clk = 0;
    top->eval();
    if (i > 0)
      CHECK(!top->s_luma_tready && !top->s_nbr_tready && !top->s_src_tready && !top->north_ready,
            "a ready is high in reset");
    if (i > 0)
      CHECK(!top->south_valid && !top->rr_valid, "a valid is high in reset");
    top->clk = 1;
    top->eval();
    cycle++;
  }
  top->rst = 0;
  since_reset = 0;
  loaded_wait = 3 + rnd_below(200);
}

void Bench::new_src_beat()
{
  for (int i = 0; i < 8; i++)
    src_stream[i] = rnd_below(1024);
}

void Bench::run_epoch(const Scenario &scenario, int reset_after)
{
  sc = &scenario;
  luma_beats = nbr_beats = north_words = south_words = taken = freed_words = 0;
  luma_fired = nbr_fired = north_fired = south_fired = src_fired = done_seen = false;
  junk_sent = 0;
  record_seen = false;
  take_wait = 0;
  taken_at.assign(sc->regions.size(), 0);
  edge_latency = 0;
  rows_written = 1;
  row_next_wait = s.row_next_delay ? rnd_below(s.row_next_delay) : 0;
  passes.clear();
  src_count = 16;
  src_granted = false;
  grant_wait = rnd_below(20);
  done_wait = -1;
  bank_busy[0] = bank_busy[1] = false;
  read_jobs.clear();
  read_order.clear();
  reads_in_flight.clear();
  passes_done = 0;
  south_stalled = false;
  new_src_beat();

  // first row's settings, loaded with the snapshot
  top->cfg_ctu_count = sc->rows[0].cfg_count;
  top->cfg_first_row = sc->rows[0].first;
  top->cfg_last_row = sc->rows[0].last;
  top->cfg_row_count = rnd_below(4);
  top->cfg_row_align = rnd_below(2);
  row_taken = 0;
  reset(4 + rnd_below(9));

  printf("front_tb: epoch of %zu rows, %zu regions, %zu north and %zu south words\n", sc->rows.size(),
         sc->regions.size(), sc->north.size(), sc->south.size());
  last_progress = cycle;
  while (true) {
    drive();
    top->clk = 0;
    top->eval();
    observe();
    top->clk = 1;
    top->eval();
    cycle++;
    since_reset++;
    after_edge();

    if (reset_after >= 0 && taken >= (size_t)reset_after) {
      printf("front_tb: reset after %zu records\n", taken);
      return;
    }
    bool inputs_done = luma_beats == 32 * sc->regions.size() && nbr_beats == 4 * sc->regions.size();
    bool outputs_done = taken == sc->regions.size() && south_words == sc->south.size();
    bool src_done = passes_done >= (int)(2 * sc->regions.size()) || sc->regions.size() > 1000;
    if (inputs_done && outputs_done && src_done && junk_sent >= (size_t)sc->junk_north)
      break;
    if (cycle - last_progress > 20000) {
      CHECK(false, "no progress: luma %zu nbr %zu records %zu north %zu south %zu/%zu src passes %d",
            luma_beats, nbr_beats, taken, north_words, south_words, sc->south.size(), passes_done);
      return;
    }
    if (errors >= 20)
      return;
  }
  for (int i = 0; i < 64; i++) {
    drive();
    top->clk = 0;
    top->eval();
    observe();
    top->clk = 1;
    top->eval();
    cycle++;
    after_edge();
  }
  CHECK(!top->rr_valid && !top->south_valid, "stray output after the last region");
  if (sc->junk_north)
    printf("front_tb: %zu north words taken in a first row\n", junk_sent);
  if (s.just_in_time)
    printf("FIGURE front_edge_cycles %llu\n", (unsigned long long)edge_latency);
  if (s.measure && sc->regions.size() > 8) {
    uint64_t span = taken_at.back() - taken_at[4];
    printf("FIGURE front_region_cycles %llu\n", (unsigned long long)(span / (sc->regions.size() - 5)));
  }
  printf("front_tb: epoch done at cycle %llu, %zu records, %zu south words, %d source passes\n",
         (unsigned long long)cycle, taken, south_words, passes_done);
}

// Set the inputs for the coming cycle.
void Bench::drive()
{
  const size_t regions = sc->regions.size();

  // configuration snapshot
  if (loaded_wait > 0 && --loaded_wait == 0)
    top->cfg_loaded = 1;

  // ROW_NEXT of the next row, some time after the previous row started
  if (rows_written < sc->rows.size() && luma_beats > 32 * (size_t)sc->row_begin[rows_written - 1]) {
    if (row_next_wait > 0) {
      row_next_wait--;
    } else {
      const Row &row = sc->rows[rows_written];
      top->cfg_ctu_count = row.cfg_count;
      top->cfg_first_row = row.first;
      top->cfg_last_row = row.last;
      top->cfg_row_count = (row_taken + 1) & 3;
      top->cfg_row_align = 0;
      rows_written++;
      row_next_wait = s.row_next_delay ? rnd_below(s.row_next_delay) : 0;
    }
  }

  // luma
  if (!top->s_luma_tvalid || luma_fired) {
    top->s_luma_tvalid = 0;
    if (luma_beats < 32 * regions && !chance(s.luma_gap)) {
      const Region &r = sc->regions[luma_beats / 32];
      int k = luma_beats % 32;
      for (int i = 0; i < 8; i++)
        put(top->s_luma_tdata, 10 * i, 10, r.luma[k >> 1][8 * (k & 1) + i]);
      top->s_luma_tlast = k == 31;
      top->s_luma_tvalid = 1;
    }
  }

  // s_nbr, sent ahead of the takes unless just in time
  if (!top->s_nbr_tvalid || nbr_fired) {
    top->s_nbr_tvalid = 0;
    size_t region = nbr_beats / 4;
    bool ready = region < regions && (!s.just_in_time || region < taken);
    if (ready && !chance(s.nbr_gap)) {
      const Region &r = sc->regions[region];
      for (int i = 0; i < 8; i++)
        put(top->s_nbr_tdata, 10 * i, 10, r.nbr[nbr_beats % 4][i]);
      top->s_nbr_tlast = nbr_beats % 4 == 3;
      top->s_nbr_tvalid = 1;
    }
  }

  // North words of every later row, as early as the window takes them.
  // A run without north words may send some in its first row instead.
  if (!top->north_valid || north_fired) {
    top->north_valid = 0;
    if (north_words < sc->north.size() && !chance(s.north_gap)) {
      top->north_data = sc->north[north_words];
      top->north_valid = 1;
    } else if (junk_sent < (size_t)sc->junk_north && luma_beats > 0 && !chance(s.north_gap)) {
      top->north_data = ((uint64_t)rnd() << 32) | rnd();
      top->north_valid = 1;
    }
  }

  // South stalls, some long enough for the CTX1 slots to wait on them
  if (south_hold_left > 0)
    south_hold_left--;
  else if (s.south_hold && rnd_below(100000) < s.south_hold)
    south_hold_left = 1000 + rnd_below(6000);
  top->south_ready = south_hold_left == 0 && chance(s.south_ready);

  // record take
  top->rr_take = 0;
  if (top->rr_valid && record_seen) {
    if (take_wait > 0)
      take_wait--;
    else
      top->rr_take = 1;
  }

  // source passes: grant, sixteen beats, read back
  top->src_grant = 0;
  if (src_count == 16 && !src_granted && done_wait < 0) {
    int bank = passes_done & 1;
    if (!bank_busy[bank]) {
      if (grant_wait > 0) {
        grant_wait--;
      } else {
        top->src_grant = 1;
        top->src_grant_bank = bank;
        src_bank = bank;
        src_granted = true;
        src_count = 0;
        Pass p;
        p.bank = bank;
        passes.push_back(p);
      }
    }
  }
  if (!top->s_src_tvalid || src_fired) {
    top->s_src_tvalid = 0;
    if (src_fired)
      new_src_beat();
    if (!chance(s.src_gap)) {
      for (int i = 0; i < 8; i++)
        put(top->s_src_tdata, 10 * i, 10, src_stream[i]);
      top->s_src_tvalid = 1;
    }
  }
  top->src_rd_en = 0;
  if (!read_jobs.empty() && !chance(30)) {
    const Pass &p = read_jobs.front();
    if (read_order.empty()) {
      for (int i = 0; i < 16; i++)
        read_order.push_back(i);
      for (int i = 15; i > 0; i--)
        std::swap(read_order[i], read_order[rnd_below(i + 1)]);
    }
    Read r;
    r.bank = p.bank;
    r.beat = read_order.back();
    r.wait = 3;
    memcpy(r.expected, p.beat[r.beat], sizeof r.expected);
    read_order.pop_back();
    top->src_rd_en = 1;
    top->src_rd_bank = r.bank;
    top->src_rd_addr = r.beat;
    reads_in_flight.push_back(r);
    if (read_order.empty())
      read_jobs.pop_front();
  } else {
    top->src_rd_bank = rnd_below(2);
    top->src_rd_addr = rnd_below(16);
  }
}

// Look at the outputs before the clock edge.
void Bench::observe()
{
  bool open = since_reset >= 128 && top->cfg_loaded;
  if (!open) {
    CHECK(!top->s_luma_tready && !top->s_nbr_tready && !top->s_src_tready && !top->north_ready,
          "a ready is high %llu cycles after reset", (unsigned long long)since_reset);
  }

  luma_fired = top->s_luma_tvalid && top->s_luma_tready;
  nbr_fired = top->s_nbr_tvalid && top->s_nbr_tready;
  north_fired = top->north_valid && top->north_ready;
  src_fired = top->s_src_tvalid && top->s_src_tready;

  // A row's first beat waits for its ROW_NEXT.
  bool row_start = false;
  if (luma_fired) {
    size_t region = luma_beats / 32;
    int row = sc->regions[region].row;
    if (luma_beats % 32 == 0 && sc->row_begin[row] == (int)region) {
      CHECK(rows_written > (size_t)row, "row %d started before its ROW_NEXT", row);
      CHECK(row == 0 || (!top->cfg_row_align && top->cfg_row_count != row_taken),
            "ROW_NEXT is not pending at the start of row %d", row);
      row_start = true;
    }
  }

  // A row keeps the count it took, unless the snapshot follows a fabric
  // reset.
  int taken_next = (row_start && !top->cfg_row_align) ? top->cfg_row_count : row_taken;
  CHECK(top->row_taken_next == taken_next, "row_taken_next is %d, expected %d", top->row_taken_next, taken_next);
  row_taken = taken_next;

  // s_nbr only after the region's record was taken
  if (nbr_fired) {
    size_t region = nbr_beats / 4;
    CHECK(region < taken, "s_nbr beat of region %zu taken before its record", region);
  }

  // north window of four CTUs
  if (top->north_ready) {
    size_t held = north_words - freed_words;
    CHECK(held < 96, "north_ready with %zu words held", held);
  }

  // south words in order, held while stalled
  if (south_stalled)
    CHECK(top->south_valid && top->south_data == south_held, "south word changed while stalled");
  if (top->south_valid && top->south_ready) {
    if (south_words < sc->south.size()) {
      uint64_t expected = sc->south[south_words];
      CHECK(top->south_data == expected, "south word %zu is %016llx, expected %016llx", south_words,
            (unsigned long long)top->south_data, (unsigned long long)expected);
    } else {
      CHECK(false, "unexpected south word %016llx", (unsigned long long)top->south_data);
    }
  }
  south_fired = top->south_valid && top->south_ready;
  south_stalled = top->south_valid && !top->south_ready;
  done_seen = top->src_done;
  south_held = top->south_data;

  check_record();

  // source
  if (src_fired) {
    CHECK(src_count < 16, "source beat without a grant");
    if (src_count < 16) {
      Pass &p = passes.back();
      for (int i = 0; i < 8; i++)
        p.beat[src_count][i] = src_stream[i];
    }
  }
  if (top->src_done) {
    CHECK(done_wait >= 0, "src_done without a pass");
    if (done_wait >= 0) {
      Pass &p = passes.back();
      for (int i = 0; i < 8; i++) {
        int r3h = 6 + i / 4;
        CHECK(get(top->src_inner, 10 * i, 10) == p.beat[r3h][i % 4], "src_inner Cb row 3 sample %d", i);
        CHECK(get(top->src_inner, 10 * (8 + i), 10) == p.beat[r3h][4 + i % 4], "src_inner Cr row 3 sample %d", i);
        CHECK(get(top->src_inner, 10 * (16 + i), 10) == p.beat[2 * i][3], "src_inner Cb column 3 sample %d", i);
        CHECK(get(top->src_inner, 10 * (24 + i), 10) == p.beat[2 * i][7], "src_inner Cr column 3 sample %d", i);
      }
      for (int i = 0; i < 16; i++) {
        CHECK(get(top->src_first, 10 * i, 10) == p.beat[2 * (i / 4)][i % 4], "src_first Cb sample %d", i);
        CHECK(get(top->src_first, 10 * (16 + i), 10) == p.beat[2 * (i / 4)][4 + i % 4], "src_first Cr sample %d", i);
      }
    }
  }
  for (auto &f : reads_in_flight) {
    if (f.wait == 1) {
      uint32_t got[8];
      for (int i = 0; i < 8; i++)
        got[i] = get(top->src_rd_data, 10 * i, 10);
      bool same = true;
      for (int i = 0; i < 8; i++)
        same = same && got[i] == f.expected[i];
      CHECK(same, "src_rd_data of bank %d beat %d is %03x %03x, expected %03x %03x", f.bank, f.beat, got[0], got[1],
            f.expected[0], f.expected[1]);
    }
  }
}

void Bench::check_record()
{
  if (!top->rr_valid)
    return;
  std::vector<uint32_t> now;
  for (int i = 0; i < 20; i++)
    now.push_back(top->rr_dy[i]);
  for (int i = 0; i < 8; i++)
    now.push_back(top->rr_above[i]);
  for (int i = 0; i < 8; i++)
    now.push_back(top->rr_left[i]);
  now.push_back((uint32_t)top->rr_d1);
  now.push_back((uint32_t)(top->rr_d1 >> 32));
  now.push_back((uint32_t)top->rr_d2);
  now.push_back((uint32_t)(top->rr_d2 >> 32));
  now.push_back(top->rr_region);
  now.push_back(top->rr_ctu);
  if (record_seen) {
    CHECK(now == snapshot, "record %zu changed while offered", taken);
    return;
  }
  record_seen = true;
  snapshot = now;
  if (taken > 0 && taken < sc->regions.size() && sc->row_begin[sc->regions[taken].row] != (int)taken &&
      nbr_beats == 4 * taken && cycle - packet_end > edge_latency)
    edge_latency = cycle - packet_end;
  take_wait = s.take_floor + (s.take_delay ? rnd_below(s.take_delay) : 0);
  CHECK(taken < sc->regions.size(), "record beyond the last region");
  if (taken >= sc->regions.size())
    return;

  const Region &r = sc->regions[taken];
  int bad = 0;
  CHECK(top->rr_region == (uint32_t)r.index && top->rr_ctu == (uint32_t)r.ctu,
        "record %zu is region %u of CTU %u, expected %d of %d", taken, top->rr_region, top->rr_ctu, r.index, r.ctu);
  for (int y = 0; y < 8; y++)
    for (int x = 0; x < 8; x++)
      bad += get(top->rr_dy, 10 * (8 * y + x), 10) != (uint32_t)r.dy[y][x];
  CHECK(bad == 0, "record %zu: %d DY samples differ", taken, bad);
  for (int p = 0; p < 3; p++) {
    for (int i = 0; i < 8; i++) {
      CHECK(get(top->rr_above, 10 * (8 * p + i), 10) == (uint32_t)r.above[p][i],
            "record %zu (CTU %d region %d): above plane %d sample %d is %u, expected %d", taken, r.ctu, r.index, p, i,
            get(top->rr_above, 10 * (8 * p + i), 10), r.above[p][i]);
      CHECK(get(top->rr_left, 10 * (8 * p + i), 10) == (uint32_t)r.left[p][i],
            "record %zu (CTU %d region %d): left plane %d sample %d is %u, expected %d", taken, r.ctu, r.index, p, i,
            get(top->rr_left, 10 * (8 * p + i), 10), r.left[p][i]);
    }
  }
  for (int g = 0; g < CPE_BLOCKS; g++) {
    int d1 = (int)((top->rr_d1 >> (7 * g)) & 127);
    int d2 = (int)((top->rr_d2 >> (7 * g)) & 127);
    CHECK(d1 == r.d1[g] && d2 == r.d2[g], "record %zu block %d: D1 %d D2 %d, expected %d %d", taken, g, d1, d2,
          r.d1[g], r.d2[g]);
  }
}

// Account for the transfers of the edge just taken.
void Bench::after_edge()
{
  if (luma_fired) {
    luma_beats++;
    last_progress = cycle;
  }
  if (nbr_fired) {
    nbr_beats++;
    packet_end = cycle;
    last_progress = cycle;
  }
  if (north_fired) {
    if (north_words < sc->north.size())
      north_words++;
    else
      junk_sent++;
  }
  if (top->rr_take) {
    if (sc->regions[taken].frees_slot)
      freed_words += 24;
    taken_at[taken] = cycle;
    taken++;
    record_seen = false;
    last_progress = cycle;
    if (taken % 64 == 0)
      printf("front_tb: %zu of %zu records checked\n", taken, sc->regions.size());
  }
  if (south_fired) {
    south_words++;
    last_progress = cycle;
  }

  // source pass progress
  if (src_granted && top->src_grant)
    src_granted = false;
  if (src_fired && src_count < 16) {
    src_count++;
    if (src_count == 16)
      done_wait = 0;
  }
  if (done_wait >= 0) {
    // src_done is a pulse within two cycles of the sixteenth transfer
    CHECK(done_wait <= 2, "src_done late");
    if (done_seen) {
      done_wait = -1;
      bank_busy[passes.back().bank] = true;
      read_jobs.push_back(passes.back());
      passes_done++;
      grant_wait = rnd_below(30);
    } else {
      done_wait++;
    }
  }
  for (auto &f : reads_in_flight)
    f.wait--;
  while (!reads_in_flight.empty() && reads_in_flight.front().wait <= 0)
    reads_in_flight.pop_front();

  // A bank is free once no read of it is queued or in flight.
  for (int b = 0; b < 2; b++) {
    bool busy = false;
    for (auto &p : read_jobs)
      busy = busy || p.bank == b;
    for (auto &f : reads_in_flight)
      busy = busy || f.bank == b;
    bank_busy[b] = busy;
  }
}

// Runs
static std::vector<Row> random_rows(int count, int max_ctus)
{
  std::vector<Row> rows;
  for (int n = 0; n < count; n++) {
    Row r;
    r.ctus = 1 + rnd_below(max_ctus);
    r.cfg_count = (r.ctus == 1 && chance(50)) ? 0 : r.ctus;
    r.first = n == 0 || chance(20);
    r.last = chance(30);
    rows.push_back(r);
  }
  return rows;
}

int main(int argc, char **argv)
{
  Verilated::commandArgs(argc, argv);
  Settings s;
  const char *arg = Verilated::commandArgsPlusMatch("test=");
  if (arg && arg[0])
    s.name = std::string(arg).substr(6);
  arg = Verilated::commandArgsPlusMatch("seed=");
  uint64_t seed = (arg && arg[0]) ? strtoull(arg + 6, nullptr, 10) : 1;
  rng_state = 0x9e3779b97f4a7c15ull ^ (seed * 0x2545f4914f6cdd1dull);
  if (!rng_state)
    rng_state = 1;
  Verilated::randReset(2);
  Verilated::randSeed((int)(seed & 0x7fffffff));
  printf("front_tb: test %s seed %llu\n", s.name.c_str(), (unsigned long long)seed);

  std::vector<Scenario> epochs;
  std::vector<int> reset_after;
  if (s.name == "sustained") {
    s.measure = true;
    epochs.push_back(make_scenario({{3, 3, true, true}}, 0, 5));
  } else if (s.name == "rows") {
    s.take_delay = 40;
    s.south_ready = 70;
    epochs.push_back(make_scenario({{2, 2, true, false}, {3, 3, false, false}, {1, 0, false, false},
                                    {5, 5, false, true}, {1, 1, true, false}, {2, 2, false, true}},
                                   0, 5));
  } else if (s.name == "stalls") {
    s.luma_gap = 40;
    s.nbr_gap = 40;
    s.src_gap = 40;
    s.north_gap = 60;
    s.south_ready = 20;
    s.south_hold = 50;
    s.take_delay = 300;
    s.row_next_delay = 600;
    epochs.push_back(make_scenario(random_rows(4, 6), 0, 5));
  } else if (s.name == "loop") {
    // The encoder's loop: a region is taken about every 256 cycles, and its
    // s_nbr packet follows the take.
    s.just_in_time = true;
    s.take_floor = 200;
    s.take_delay = 60;
    s.row_next_delay = 50;
    epochs.push_back(make_scenario(random_rows(3, 3), 0, 5));
  } else if (s.name == "reset") {
    s.luma_gap = 10;
    s.take_delay = 60;
    s.south_ready = 60;
    for (int e = 0; e < 3; e++) {
      epochs.push_back(make_scenario(random_rows(3, 3), 0, 5));
      reset_after.push_back(e < 2 ? 3 + rnd_below(30) : -1);
    }
  } else if (s.name == "junk") {
    s.north_gap = 30;
    epochs.push_back(make_scenario({{2, 2, true, true}}, 0, 5));
    epochs.back().junk_north = 40;
    epochs.push_back(make_scenario({{1, 1, true, false}, {2, 2, false, true}}, 0, 5));
  } else if (s.name == "long") {
    // Block tags repeat in every region. Ramps chain votes into one bin
    // across block ends, where the bin word read is not yet written.
    epochs.push_back(make_scenario({{40, 40, true, true}}, 0, 9));
  } else {
    printf("front_tb: unknown test %s\nBENCH FAIL\n", s.name.c_str());
    return 1;
  }
  while (reset_after.size() < epochs.size())
    reset_after.push_back(-1);

  Bench bench(s);
  for (size_t e = 0; e < epochs.size() && errors == 0; e++)
    bench.run_epoch(epochs[e], reset_after[e]);
  bench.finish();

  printf("front_tb: %llu cycles, %d errors\n", (unsigned long long)cycle, errors);
  printf(errors ? "BENCH FAIL\n" : "BENCH PASS\n");
  return errors ? 1 : 0;
}
