/* Case generator */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "cpe_case.h"

#define DEFAULT_LAMBDA 0x100
#define DEFAULT_RATE_LO 0x44423332
#define DEFAULT_RATE_HI 0x55

enum { ROW_FIRST = 1, ROW_LAST = 2 };

static int clamp(int v, int lo, int hi)
{
    return v < lo ? lo : (v > hi ? hi : v);
}

static int iabs(int v)
{
    return v < 0 ? -v : v;
}

/* xorshift64* generator */
static uint64_t rng_state = 1;

static void rng_seed(uint64_t seed)
{
    rng_state = seed ? seed : 0x9e3779b97f4a7c15ULL;
}

static uint64_t rng_next(void)
{
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 0x2545f4914f6cdd1dULL;
}

static int rng_range(int lo, int hi)
{
    return lo + (int)(rng_next() % (uint64_t)(hi - lo + 1));
}

static int rng_sign(void)
{
    return (rng_next() >> 40) & 1 ? 1 : -1;
}

/* Mix a seed with coordinates, so that noise does not depend on the
   order in which regions are made */
static uint64_t mix(uint64_t seed, int a, int b, int c)
{
    uint64_t z = seed ^ ((uint64_t)(uint32_t)a << 40) ^ ((uint64_t)(uint32_t)b << 20) ^ (uint64_t)(uint32_t)c;

    z += 0x9e3779b97f4a7c15ULL;
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    return z ^ (z >> 31);
}

static int noise_at(uint64_t seed, int plane, int x, int y, int amp)
{
    if (amp == 0)
        return 0;
    return (int)(mix(seed + (uint64_t)plane * 0x1000193, x, y, plane) % (uint64_t)(2 * amp + 1)) - amp;
}

/* Natural scene: ramps, soft straight edges, a triangle wave, noise */
typedef struct {
    int nx, ny, offset, amp, width;
} edge;

typedef struct {
    uint64_t seed;
    int base, ramp_x, ramp_y;
    int edges;
    edge edge[8];
    int wave_amp, wave_nx, wave_ny, wave_period;
    int noise;
    int chroma_base[2], chroma_gain[2], chroma_ramp_x[2], chroma_ramp_y[2];
    edge chroma_edge[2];
    int chroma_noise;
} scene;

static const int directions[12][2] = {
    {1, 0}, {0, 1}, {1, 1}, {1, -1}, {2, 1}, {1, 2},
    {2, -1}, {1, -2}, {3, 1}, {1, 3}, {3, -1}, {1, -3},
};

static int edge_value(const edge *e, int x, int y)
{
    int d = e->nx * x + e->ny * y - e->offset;

    return e->amp * clamp(d * 64 / e->width, -64, 64) / 64;
}

/* Edge across a random point of the area */
static void random_edge(edge *e, const int *dir, int width, int height, int top, int amp_lo, int amp_hi)
{
    int x = rng_range(0, width - 1);
    int y = top + rng_range(0, height - 1);

    e->nx = dir[0];
    e->ny = dir[1];
    e->offset = e->nx * x + e->ny * y;
    e->amp = rng_sign() * rng_range(amp_lo, amp_hi);
    e->width = rng_range(1, 24);
}

/* Scene over luma columns 0..width-1 and rows top..top+height-1 */
static void scene_random(scene *s, uint64_t seed, int width, int top, int height)
{
    rng_seed(seed);
    s->seed = seed;
    s->base = rng_range(250, 750);
    s->ramp_x = rng_range(-40, 40);
    s->ramp_y = rng_range(-40, 40);
    s->edges = rng_range(2, 3) * (width * height + 4095) / 4096;
    s->edges = s->edges > 8 ? 8 : s->edges;

    /* step through the directions so that no two edges share one */
    int first = rng_range(0, 11);
    for (int e = 0; e < s->edges; e++)
        random_edge(&s->edge[e], directions[(first + 5 * e) % 12], width, height, top, 80, 300);
    const int *wave = directions[rng_range(0, 11)];
    s->wave_amp = rng_range(0, 40);
    s->wave_nx = wave[0];
    s->wave_ny = wave[1];
    s->wave_period = rng_range(6, 20);
    s->noise = 3;
    for (int ch = 0; ch < 2; ch++) {
        s->chroma_base[ch] = rng_range(350, 650);
        s->chroma_gain[ch] = rng_sign() * rng_range(40, 200);
        s->chroma_ramp_x[ch] = rng_range(-30, 30);
        s->chroma_ramp_y[ch] = rng_range(-30, 30);
        random_edge(&s->chroma_edge[ch], directions[rng_range(0, 11)], width / 2, height / 2, top / 2, 40, 150);
    }
    s->chroma_noise = 2;
}

static int scene_luma_clean(const scene *s, int x, int y)
{
    int v = s->base + ((s->ramp_x * x + s->ramp_y * y) >> 6);
    int phase = ((s->wave_nx * x + s->wave_ny * y) % s->wave_period + s->wave_period) % s->wave_period;

    for (int e = 0; e < s->edges; e++)
        v += edge_value(&s->edge[e], x, y);
    v += iabs(2 * phase - s->wave_period) * 2 * s->wave_amp / s->wave_period - s->wave_amp;
    return v;
}

static int scene_luma(const scene *s, int x, int y)
{
    return clamp(scene_luma_clean(s, x, y) + noise_at(s->seed, CPE_Y, x, y, s->noise), 0, 1023);
}

static int scene_chroma(const scene *s, int ch, int x, int y)
{
    int luma = scene_luma_clean(s, 2 * x, 2 * y);
    int v = s->chroma_base[ch] + s->chroma_gain[ch] * (luma - 512) / 256 +
            ((s->chroma_ramp_x[ch] * x + s->chroma_ramp_y[ch] * y) >> 6) +
            edge_value(&s->chroma_edge[ch], x, y);

    return clamp(v + noise_at(s->seed, CPE_CB + ch, x, y, s->chroma_noise), 0, 1023);
}

/* Generator state of one case */
typedef struct gen gen;

typedef void fill_fn(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in);
typedef int accept_fn(gen *g, int n, const cpe_region_out *out);

struct gen {
    const char *name;
    cpe_case *c;
    uint64_t seed;
    scene picture;
    int row_base;
    int recon_noise;
    int variants;
    fill_fn *fill;
    accept_fn *accept;
    const uint64_t *north_given;
    int north_given_words;
    cpe_region_out *outs;
    int tries;
    int above[3][8];
    int left[3][8];
};

static void fill_scene(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    int x0 = 64 * ctu + 16 * (index & 3);
    int y0 = 64 * row + 16 * (index >> 2);

    (void)n;
    (void)variant;
    for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
            in->luma[y][x] = scene_luma(&g->picture, x0 + x, y0 + y);
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            in->cb[y][x] = scene_chroma(&g->picture, 0, x0 / 2 + x, y0 / 2 + y);
            in->cr[y][x] = scene_chroma(&g->picture, 1, x0 / 2 + x, y0 / 2 + y);
        }
    }
}

/* Cut the s_nbr beats from the reconstruction, which is the source plus
   bounded noise */
static void make_nbr(const gen *g, int row, int ctu, int index, cpe_region_in *in)
{
    int recon[2][8][8];
    uint64_t seed = g->seed ^ 0x7265636f6eULL;
    int x0 = 32 * ctu + 8 * (index & 3);
    int y0 = 32 * row + 8 * (index >> 2);

    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            recon[0][y][x] = clamp(in->cb[y][x] + noise_at(seed, CPE_CB, x0 + x, y0 + y, g->recon_noise), 0, 1023);
            recon[1][y][x] = clamp(in->cr[y][x] + noise_at(seed, CPE_CR, x0 + x, y0 + y, g->recon_noise), 0, 1023);
        }
    }
    for (int i = 0; i < 8; i++) {
        in->nbr[0][i] = recon[0][i][7];
        in->nbr[1][i] = recon[1][i][7];
        in->nbr[2][i] = recon[0][7][i];
        in->nbr[3][i] = recon[1][7][i];
    }
}

/* North line of a CTU from the bottom regions of the row above */
static void synthetic_north(gen *g, int row, int ctu, uint64_t *words)
{
    for (int rx = 0; rx < 4; rx++) {
        cpe_region_in in;
        int dy[8][8];

        memset(&in, 0, sizeof in);
        g->fill(g, -1, row - 1, ctu, 12 + rx, 0, &in);
        make_nbr(g, row - 1, ctu, 12 + rx, &in);
        cpe_downsample(in.luma, dy);
        cpe_south_words(dy[7], in.nbr[2], in.nbr[3], &words[CPE_SOUTH_WORDS * rx]);
    }
}

static void case_init(cpe_case *c, int regions, int row_next)
{
    memset(c, 0, sizeof *c);
    c->cfg[CFG_LAMBDA] = DEFAULT_LAMBDA;
    c->cfg[CFG_RATE_LO] = DEFAULT_RATE_LO;
    c->cfg[CFG_RATE_HI] = DEFAULT_RATE_HI;
    c->cfg[CFG_CTU_COUNT] = 1;
    c->cfg[CFG_ROW_NEXT] = row_next;
    c->cfg[CFG_REGIONS] = regions;
}

static int samples_in_range(const cpe_region_in *in)
{
    const int *v = &in->luma[0][0];
    int count = sizeof *in / sizeof *v;

    for (int i = 0; i < count; i++)
        if (v[i] < 0 || v[i] > 1023)
            return 0;
    return 1;
}

/* Make every region of the case in order. A region's variants are tried
   until accept() takes one. */
static int build(gen *g)
{
    cpe_case *c = g->c;
    int regions = c->cfg[CFG_REGIONS];
    int ctus = cpe_case_ctu_count(c);
    int per_row = 16 * ctus;
    int north = 0;
    int south = 0;
    cpe_params p;
    cpe_row row;
    cpe_region_out *out = malloc(sizeof *out);
    uint64_t *south_words = malloc(CPE_CASE_LINE_WORDS * sizeof *south_words);

    if (!out || !south_words)
        return -1;
    cpe_params_from_regs(c->cfg[CFG_LAMBDA], c->cfg[CFG_RATE_LO], c->cfg[CFG_RATE_HI], &p);
    g->tries = 0;

    for (int n = 0; n < regions; n++) {
        int row_index = n / per_row;
        int ctu = (n % per_row) / 16;
        int index = n % 16;
        int picture_row = g->row_base + row_index;

        /* start a row, with its north line */
        if (n % per_row == 0) {
            int row_next = c->cfg[row_index ? CFG_ROW_NEXT_SECOND : CFG_ROW_NEXT];
            int start = north;

            if (!(row_next & ROW_FIRST)) {
                int row_ctus = (clamp(regions - n, 1, per_row) + 15) / 16;

                if (row_index > 0) {
                    memcpy(&c->north[north], south_words, south * sizeof *south_words);
                    north += south;
                } else if (g->north_given) {
                    memcpy(&c->north[north], g->north_given, g->north_given_words * sizeof *g->north_given);
                    north += g->north_given_words;
                } else {
                    for (int k = 0; k < row_ctus; k++, north += CPE_LINE_WORDS)
                        synthetic_north(g, picture_row, k, &c->north[north]);
                }
            }
            cpe_row_start(&row, ctus, row_next, &c->north[start], north - start);
        }

        int variant;
        cpe_row_neighbours(&row, g->above, g->left);
        for (variant = 0; variant < g->variants; variant++) {
            cpe_row trial = row;

            memset(&c->in[n], 0, sizeof c->in[n]);
            g->fill(g, n, picture_row, ctu, index, variant, &c->in[n]);
            make_nbr(g, picture_row, ctu, index, &c->in[n]);
            if (!samples_in_range(&c->in[n])) {
                fprintf(stderr, "%s: region %d has a sample outside 0..1023\n", g->name, n);
                return -1;
            }
            g->tries++;
            if (cpe_row_region(&trial, &p, &c->in[n], out)) {
                fprintf(stderr, "%s: region %d has no north line\n", g->name, n);
                return -1;
            }
            if (!g->accept || g->accept(g, n, out)) {
                row = trial;
                break;
            }
        }
        if (variant == g->variants) {
            fprintf(stderr, "%s: no variant of region %d meets the case's aim\n", g->name, n);
            return -1;
        }
        memcpy(&south_words[south], out->south, out->south_words * sizeof *out->south);
        south += out->south_words;
    }

    c->cfg[CFG_NORTH_WORDS] = north;
    free(out);
    free(south_words);
    return cpe_case_run(c, g->outs);
}

/* Print one summary line: regions, records, winners, D1 spread */
static void summary(const gen *g, const char *note)
{
    const cpe_case *c = g->c;
    int regions = c->cfg[CFG_REGIONS];
    int winners[CPE_CANDS] = {0};
    int classes[7] = {0};
    int seen[67] = {0};
    int distinct = 0;

    for (int n = 0; n < regions; n++) {
        for (int b = 0; b < CPE_BLOCKS; b++) {
            const cpe_block *scored = &g->outs[n].blocks[b];
            int d1 = scored->d1;

            winners[scored->order[0]]++;
            distinct += !seen[d1];
            seen[d1] = 1;
            classes[d1 < 18 ? 0 : d1 == 18 ? 1 : d1 < 34 ? 2 : d1 == 34 ? 3 : d1 < 50 ? 4 : d1 == 50 ? 5 : 6]++;
        }
    }

    printf("%-14s %2d regions %4d records %2u north %2u south  winners", g->name, regions,
           regions * CPE_RECORDS, c->cfg[CFG_NORTH_WORDS], c->cfg[CFG_SOUTH_WORDS]);
    for (int i = 0; i < CPE_CANDS; i++)
        printf(" %d", winners[i]);
    printf("  D1 %d modes, 2-17:%d 18:%d 19-33:%d 34:%d 35-49:%d 50:%d 51-66:%d", distinct,
           classes[0], classes[1], classes[2], classes[3], classes[4], classes[5], classes[6]);
    if (note && *note)
        printf("  %s", note);
    printf("\n");
}

static cpe_case the_case;
static cpe_region_out the_outs[CPE_CASE_REGIONS];

static int finish(gen *g, const char *dir, const char *note)
{
    char path[512];

    snprintf(path, sizeof path, "%s/%s", dir, g->name);
    if (cpe_case_write(g->c, path))
        return -1;
    summary(g, note);
    return 0;
}

static void gen_init(gen *g, const char *name, uint64_t seed, fill_fn *fill)
{
    memset(g, 0, sizeof *g);
    g->name = name;
    g->c = &the_case;
    g->outs = the_outs;
    g->seed = seed;
    g->fill = fill;
    g->variants = 1;
    g->recon_noise = 2;
}

/* Natural content over a row picture, with its edges placed in the
   regions that the case holds */
static int natural_case(const char *dir, const char *name, uint64_t seed, int regions, int ctus, int row_next,
                        int row_next_second, uint32_t flags)
{
    gen g;
    int height = regions > 16 * ctus ? 128 : 16 * ((regions + 3) / 4);

    gen_init(&g, name, seed, fill_scene);
    case_init(g.c, regions, row_next);
    g.c->cfg[CFG_CTU_COUNT] = ctus;
    g.c->cfg[CFG_ROW_NEXT_SECOND] = row_next_second;
    g.c->cfg[CFG_FLAGS] = flags;
    /* flip every register bit against the defaults in two of the cases */
    if (!strcmp(name, "north") || !strcmp(name, "ctu_step")) {
        g.c->cfg[CFG_LAMBDA] = 0xFEFF;
        g.c->cfg[CFG_RATE_LO] = ~(uint32_t)DEFAULT_RATE_LO;
        g.c->cfg[CFG_RATE_HI] = 0xAA;
    }
    scene_random(&g.picture, seed, 64 * ctus, 0, height > 64 && regions <= 16 * ctus ? 64 : height);
    if (build(&g))
        return -1;
    return finish(&g, dir, "");
}

/* Two rows of one picture for two copies. The second row's north line is
   the south line of the first. */
static int pair_cases(const char *dir, uint64_t seed)
{
    static uint64_t line[CPE_LINE_WORDS];
    gen g;
    int words;

    gen_init(&g, "pair_a", seed, fill_scene);
    case_init(g.c, 16, ROW_FIRST);
    scene_random(&g.picture, seed, 64, 0, 128);
    if (build(&g))
        return -1;
    words = g.c->cfg[CFG_SOUTH_WORDS];
    if (words != CPE_LINE_WORDS || finish(&g, dir, ""))
        return -1;
    memcpy(line, g.c->south, sizeof line);

    g.name = "pair_b";
    g.row_base = 1;
    g.north_given = line;
    g.north_given_words = words;
    case_init(g.c, 16, ROW_LAST);
    if (build(&g))
        return -1;
    return finish(&g, dir, "north line is the south line of pair_a");
}

/* Extremes: only 0 and 1023 in luma and chroma */
static void fill_extremes(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    (void)g;
    (void)row;
    (void)ctu;
    (void)index;
    (void)variant;
    for (int y = 0; y < 16; y++) {
        for (int x = 0; x < 16; x++) {
            int v;

            switch (n) {
            case 0: v = ((x >> 1) + (y >> 1)) & 1; break;
            case 1: v = (x >> 2) & 1; break;
            case 2: v = x > y; break;
            case 3: v = 1; break;
            default: v = x >= 8; break;
            }
            in->luma[y][x] = v ? 1023 : 0;
        }
    }
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            int cb, cr;

            switch (n) {
            case 0: cb = (x + y) & 1; cr = !cb; break;
            case 1: cb = (y >> 1) & 1; cr = x & 1; break;
            case 2: cb = y < 4; cr = x >= 4; break;
            case 3: cb = 1; cr = 1; break;
            default: cb = (x + y) & 1; cr = 1; break;
            }
            in->cb[y][x] = cb ? 1023 : 0;
            in->cr[y][x] = cr ? 1023 : 0;
        }
    }
}

static int extremes_case(const char *dir)
{
    gen g;

    gen_init(&g, "extremes", 0x657874, fill_extremes);
    g.recon_noise = 0;
    case_init(g.c, 4, ROW_LAST);
    if (build(&g))
        return -1;
    return finish(&g, dir, "");
}

/* Flat luma with flat or varied chroma */
static void fill_flat(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    static const int level[3] = {300, 700, 512};

    (void)row;
    (void)ctu;
    (void)index;
    (void)variant;
    rng_seed(mix(g->seed, n, 0, 0));
    for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
            in->luma[y][x] = level[n];
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            if (n == 0) {
                in->cb[y][x] = 400;
                in->cr[y][x] = 600;
            } else if (n == 1) {
                in->cb[y][x] = clamp(200 + 60 * x + 10 * y, 0, 1023);
                in->cr[y][x] = clamp(900 - 40 * y - (x > y ? 150 : 0), 0, 1023);
            } else {
                in->cb[y][x] = rng_range(100, 900);
                in->cr[y][x] = rng_range(100, 900);
            }
        }
    }
}

static int flat_case(const char *dir)
{
    gen g;

    gen_init(&g, "flat", 0x666c6174, fill_flat);
    case_init(g.c, 3, ROW_FIRST | ROW_LAST);
    if (build(&g))
        return -1;
    for (int n = 0; n < 3; n++) {
        for (int b = 0; b < CPE_BLOCKS; b++) {
            if (g.outs[n].blocks[b].d1 != 50 || g.outs[n].blocks[b].d2 != 18) {
                fprintf(stderr, "flat: region %d block %d has D1 %d D2 %d\n", n, b,
                        g.outs[n].blocks[b].d1, g.outs[n].blocks[b].d2);
                return -1;
            }
        }
    }
    return finish(&g, dir, "every block D1 50 D2 18");
}

/* Degenerate linear models. Region 0 hands region 1 a left column whose
   luma steps by one while its chroma spans the whole range (k < 1), and
   region 1 hands region 2 a column of constant chroma (diffC 0). */
static void fill_lm_degenerate(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    (void)g;
    (void)row;
    (void)ctu;
    (void)index;
    (void)variant;
    for (int y = 0; y < 16; y++) {
        for (int x = 0; x < 16; x++) {
            int v = 150 + 20 * x + 12 * y;

            if (n == 0 && x >= 14)
                v = y < 8 ? 100 : 101;
            if (n == 2 && y >= 6 && y < 8)
                v = 420;
            in->luma[y][x] = v;
        }
    }
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            in->cb[y][x] = 300 + 25 * x - 10 * y;
            in->cr[y][x] = 700 - 15 * x + 5 * y;
            if (n == 0 && x == 7) {
                in->cb[y][x] = y < 4 ? 0 : 1023;
                in->cr[y][x] = y < 4 ? 1023 : 0;
            }
            if (n == 1 && x == 7) {
                in->cb[y][x] = 333;
                in->cr[y][x] = 666;
            }
        }
    }
}

static int lm_degenerate_case(const char *dir)
{
    gen g;
    int diff_zero = 0, diffc_zero = 0, plus = 0, minus = 0;
    char note[128];

    gen_init(&g, "lm_degenerate", 0x6c6d, fill_lm_degenerate);
    g.recon_noise = 0;
    case_init(g.c, 3, ROW_FIRST | ROW_LAST);
    if (build(&g))
        return -1;

    /* count the degenerate models outside the first region */
    for (int n = 1; n < 3; n++) {
        for (int b = 0; b < CPE_BLOCKS; b++) {
            for (int m = 0; m < 3; m++) {
                for (int ch = 0; ch < 2; ch++) {
                    const cpe_lm *lm = &g.outs[n].blocks[b].lm[m][ch];

                    diff_zero += lm->diff == 0;
                    diffc_zero += lm->diff != 0 && lm->diff_c == 0;
                    plus += lm->clamped && lm->a == 15;
                    minus += lm->clamped && lm->a == -15;
                }
            }
        }
    }
    snprintf(note, sizeof note, "models with diff 0: %d, diffC 0: %d, a +15: %d, a -15: %d",
             diff_zero, diffc_zero, plus, minus);
    if (!diff_zero || !diffc_zero || !plus || !minus) {
        fprintf(stderr, "lm_degenerate: %s\n", note);
        return -1;
    }
    return finish(&g, dir, note);
}

/* Ties: chroma equal to every neighbour, then a region whose references
   are all equal, then D1 18 with D2 2 so that H repeats D2 */
static void fill_ties(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    (void)row;
    (void)ctu;
    (void)index;
    (void)variant;
    rng_seed(mix(g->seed, n, 0, 0));
    for (int y = 0; y < 16; y++) {
        for (int x = 0; x < 16; x++) {
            int v = 200 + 17 * x + 9 * y + rng_range(-20, 20);

            if (n == 2)
                v = (y < 8 && x < 8) ? 300 + 24 * (x + y) : 300 + ((y >> 1) & 1) * 200;
            in->luma[y][x] = clamp(v, 0, 1023);
        }
    }
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            int edge_of_region = x == 7 || y == 7;

            in->cb[y][x] = (n == 0 || edge_of_region) ? 512 : rng_range(300, 700);
            in->cr[y][x] = (n == 0 || edge_of_region) ? 512 : rng_range(300, 700);
        }
    }
}

static int ties_case(const char *dir)
{
    gen g;
    int zero_ties = 0, all_equal = 0, repeat_ties = 0;
    char note[128];

    gen_init(&g, "ties", 0x74696573, fill_ties);
    g.recon_noise = 0;
    case_init(g.c, 3, ROW_FIRST | ROW_LAST);
    g.c->cfg[CFG_LAMBDA] = 0;
    if (build(&g))
        return -1;

    for (int n = 0; n < 3; n++) {
        for (int b = 0; b < CPE_BLOCKS; b++) {
            const cpe_block *scored = &g.outs[n].blocks[b];
            int equal = 1;

            for (int c = 1; c < CPE_CANDS; c++)
                equal &= scored->cost[c] == scored->cost[0];
            zero_ties += equal && scored->cost[0] == 0;
            all_equal += equal && scored->cost[0] != 0;
            repeat_ties += !equal && scored->mode[1] == scored->mode[3] && scored->cost[1] == scored->cost[3];
        }
    }
    snprintf(note, sizeof note, "blocks tied at cost 0: %d, tied at a cost: %d, H repeating D2: %d",
             zero_ties, all_equal, repeat_ties);
    if (!zero_ties || !all_equal || !repeat_ties) {
        fprintf(stderr, "ties: %s\n", note);
        return -1;
    }
    return finish(&g, dir, note);
}

/* One straight edge across the luma: a ramp along y, then an oblique ramp */
static void fill_same_bin(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    (void)row;
    (void)ctu;
    (void)index;
    (void)variant;
    for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
            in->luma[y][x] = n == 0 ? 100 + 50 * y : clamp(120 + 12 * x + 24 * y, 0, 1023);
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            in->cb[y][x] = 400 + 20 * y + noise_at(g->seed, CPE_CB, x, y + 8 * n, 6);
            in->cr[y][x] = 600 - 10 * y + 5 * x + noise_at(g->seed, CPE_CR, x, y + 8 * n, 6);
        }
    }
}

/* Votes of a block's positions in raster order, 0 for no vote */
static int block_votes(const cpe_region *region, const cpe_geom *geom, int vote[64])
{
    int count = 0;

    for (int y = 0; y < geom->h; y++) {
        for (int x = 0; x < geom->w; x++) {
            int gx, gy;

            cpe_sobel(region->plane[CPE_Y], geom->by + y, geom->bx + x, &gx, &gy);
            vote[count++] = cpe_quantize(gx, gy);
        }
    }
    return count;
}

/* Longest run of consecutive positions that vote into one bin */
static int longest_run(const cpe_region *region, const cpe_geom *geom)
{
    int vote[64];
    int count = block_votes(region, geom, vote);
    int best = 0, run = 0;

    for (int i = 0; i < count; i++) {
        run = vote[i] && i > 0 && vote[i] == vote[i - 1] ? run + 1 : (vote[i] ? 1 : 0);
        best = run > best ? run : best;
    }
    return best;
}

/* Pairs of positions a given distance apart that vote into one bin */
static int same_bin_pairs(const cpe_region *region, const cpe_geom *geom, int distance)
{
    int vote[64];
    int count = block_votes(region, geom, vote);
    int pairs = 0;

    for (int i = distance; i < count; i++)
        pairs += vote[i] && vote[i] == vote[i - distance];
    return pairs;
}

static int same_bin_case(const char *dir)
{
    gen g;
    int runs[2] = {0, 0};
    int pairs[4] = {0};
    char note[160];

    gen_init(&g, "same_bin", 0x73616d65, fill_same_bin);
    case_init(g.c, 2, ROW_FIRST | ROW_LAST);
    if (build(&g))
        return -1;
    for (int n = 0; n < 2; n++) {
        for (int b = 0; b < CPE_BLOCKS; b++) {
            int r = longest_run(&g.outs[n].region, &g.outs[n].blocks[b].g);

            runs[n] = r > runs[n] ? r : runs[n];
            for (int d = 1; d <= 3; d++)
                pairs[d] += same_bin_pairs(&g.outs[n].region, &g.outs[n].blocks[b].g, d);
        }
    }
    snprintf(note, sizeof note, "longest same-bin run: %d and %d positions, same-bin pairs 1/2/3 apart: %d/%d/%d",
             runs[0], runs[1], pairs[1], pairs[2], pairs[3]);
    if (runs[0] < 16 || runs[1] < 4) {
        fprintf(stderr, "same_bin: %s\n", note);
        return -1;
    }
    return finish(&g, dir, note);
}

/* Horizontal edges above, vertical edges below */
static void fill_split_luma(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    (void)row;
    (void)ctu;
    (void)index;
    (void)variant;
    for (int y = 0; y < 16; y++) {
        for (int x = 0; x < 16; x++) {
            int v;

            if (n == 0)
                v = y < 8 ? 200 + 80 * y : 100 + 55 * x;
            else
                v = y < 8 ? ((y >> 1) & 1 ? 800 : 250) : ((x >> 2) & 1 ? 700 : 300);
            in->luma[y][x] = v;
        }
    }
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            in->cb[y][x] = 450 + 15 * y + noise_at(g->seed, CPE_CB, x, y + 8 * n, 8);
            in->cr[y][x] = 550 - 12 * x + noise_at(g->seed, CPE_CR, x, y + 8 * n, 8);
        }
    }
}

static int split_luma_case(const char *dir)
{
    gen g;
    char note[128];
    int length = 0;

    gen_init(&g, "split_luma", 0x73706c, fill_split_luma);
    case_init(g.c, 2, ROW_FIRST | ROW_LAST);
    if (build(&g))
        return -1;

    /* blocks 1 and 2 are the two 8x4 blocks of pass 1 */
    for (int n = 0; n < 2; n++) {
        int top = g.outs[n].blocks[1].d1;
        int bottom = g.outs[n].blocks[2].d1;

        length += snprintf(note + length, sizeof note - length, "%sregion %d 8x4 D1 %d and %d",
                           n ? ", " : "", n, top, bottom);
        if (iabs(top - 18) > 4 || iabs(bottom - 50) > 4) {
            fprintf(stderr, "split_luma: %s\n", note);
            return -1;
        }
    }
    return finish(&g, dir, note);
}

/* Region-local content for the searched cases: a luma ramp with stripes
   and noise, and chroma that follows the luma with its own noise */
static void fill_random(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    int clean[16][16];

    rng_seed(mix(g->seed, n < 0 ? 1000 + 64 * row + 4 * ctu + index : n, variant, 0));
    int base = rng_range(200, 800);
    int slope_x = rng_range(-20, 20);
    int slope_y = rng_range(-20, 20);
    int amp = rng_range(0, 200);
    int period = rng_range(3, 10);
    int dir_x = rng_range(-2, 2);
    int dir_y = dir_x ? rng_range(-2, 2) : rng_range(1, 2);
    int luma_noise = rng_range(0, 40);
    int gain = rng_range(-400, 400);
    int offset = rng_range(300, 700);
    int chroma_noise = rng_range(0, 30);

    for (int y = 0; y < 16; y++) {
        for (int x = 0; x < 16; x++) {
            int phase = ((dir_x * x + dir_y * y) % period + period) % period;

            clean[y][x] = base + slope_x * x + slope_y * y + amp * (2 * phase - period) / period;
            in->luma[y][x] = clamp(clean[y][x] + rng_range(-luma_noise, luma_noise), 0, 1023);
        }
    }
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            int luma = clean[2 * y][2 * x];

            in->cb[y][x] = clamp(offset + gain * (luma - 512) / 256 + rng_range(-chroma_noise, chroma_noise), 0, 1023);
            in->cr[y][x] = clamp(1023 - offset - gain * (luma - 512) / 300 + rng_range(-chroma_noise, chroma_noise), 0, 1023);
        }
    }
}

/* Chroma made from the region's own neighbours: the fused prediction of
   the 8x8 block plus noise */
static void fill_fused(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    static cpe_block scored;
    cpe_region region;
    cpe_params p = {0, {0}};
    int cand = 7 + variant % 3;

    fill_random(g, n, row, ctu, index, variant, in);
    if (n < 0)
        return;
    cpe_region_build(in, g->above, g->left, &region);
    cpe_block_eval(&region, &p, 0, 0, &scored);
    rng_seed(mix(g->seed, n, variant, 1));
    int amp = rng_range(0, 12);
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            in->cb[y][x] = clamp(scored.pred[cand][0][y][x] + rng_range(-amp, amp), 0, 1023);
            in->cr[y][x] = clamp(scored.pred[cand][1][y][x] + rng_range(-amp, amp), 0, 1023);
        }
    }
}

static int fused_accept(gen *g, int n, const cpe_region_out *out)
{
    (void)g;
    (void)n;
    for (int b = 0; b < CPE_BLOCKS; b++)
        if (cpe_candidate_output(out->blocks[b].order[0]) != CPE_FUSED)
            return 0;
    return 1;
}

static int fused_winner_case(const char *dir)
{
    gen g;
    char note[64];

    gen_init(&g, "fused_winner", 0x66757365, fill_fused);
    g.variants = 100000;
    g.accept = fused_accept;
    case_init(g.c, 3, ROW_LAST);
    if (build(&g))
        return -1;
    for (int n = 0; n < 3; n++)
        if (!fused_accept(&g, n, &g.outs[n])) {
            fprintf(stderr, "fused_winner: region %d has a block that no fused candidate wins\n", n);
            return -1;
        }
    snprintf(note, sizeof note, "fused winner in every block after %d tries", g.tries);
    return finish(&g, dir, note);
}

/* Length of the run of rising costs from candidate 0, and of falling
   costs that ends at candidate 9 */
static int rising_run(const cpe_block *b)
{
    int run = 1;

    while (run < CPE_CANDS && b->cost[run] > b->cost[run - 1])
        run++;
    return run;
}

static int falling_run(const cpe_block *b)
{
    int run = 1;

    while (run < CPE_CANDS && b->cost[CPE_CANDS - 1 - run] > b->cost[CPE_CANDS - run])
        run++;
    return run;
}

#define RISING_RUN 6
#define FALLING_RUN 6

/* Region 0 needs a block with rising costs, region 1 one whose costs fall
   down to candidate 9, which then ranks 9, 8, 7, 6 */
static int falling_accept(gen *g, int n, const cpe_region_out *out)
{
    (void)g;
    for (int b = 0; b < CPE_BLOCKS; b++) {
        const cpe_block *scored = &out->blocks[b];

        if (n == 0 && rising_run(scored) >= RISING_RUN)
            return 1;
        if (n == 1 && falling_run(scored) >= FALLING_RUN && scored->order[0] == 9 && scored->order[1] == 8 &&
            scored->order[2] == 7 && scored->order[3] == 6)
            return 1;
    }
    return 0;
}

static int falling_costs_case(const char *dir)
{
    gen g;
    char note[128];
    int rising = 0, falling = 0;

    gen_init(&g, "falling_costs", 0x66616c6c, fill_random);
    g.variants = 200000;
    g.accept = falling_accept;
    case_init(g.c, 2, ROW_LAST);
    if (build(&g))
        return -1;
    for (int b = 0; b < CPE_BLOCKS; b++) {
        rising = rising_run(&g.outs[0].blocks[b]) > rising ? rising_run(&g.outs[0].blocks[b]) : rising;
        falling = falling_run(&g.outs[1].blocks[b]) > falling ? falling_run(&g.outs[1].blocks[b]) : falling;
    }
    snprintf(note, sizeof note, "rising run of %d from candidate 0, falling run of %d to candidate 9, %d tries",
             rising, falling, g.tries);
    if (!falling_accept(&g, 0, &g.outs[0]) || !falling_accept(&g, 1, &g.outs[1])) {
        fprintf(stderr, "falling_costs: %s\n", note);
        return -1;
    }
    return finish(&g, dir, note);
}

/* D1 of each region of the filter_phases case. Regions on the top row read
   a real left column and those on the left column a real above row, so
   their modes step along that edge. */
static const int phase_modes[16] = {
    14, 17, 5, 15,
    51, 31, 37, 21,
    63, 19, 33, 35,
    53, 47, 49, 65,
};

/* Luma ramp across the direction of the region's mode, chroma from one of
   the D1 candidates of its 8x8 block plus a luma-following ramp and noise */
static void fill_phases(gen *g, int n, int row, int ctu, int index, int variant, cpe_region_in *in)
{
    static cpe_block scored;
    static const int cands[4] = {0, 7, 8, 9};
    int mode = phase_modes[index];
    int angle = cpe_angle(mode);
    int dx = mode >= 34 ? 32 : angle;
    int dy = mode >= 34 ? angle : 32;
    cpe_region region;
    cpe_params p = {0, {0}};
    int dy_plane[8][8];

    (void)row;
    (void)ctu;
    rng_seed(mix(g->seed, n, variant, 0));
    int scale = rng_sign() * rng_range(8, 18);
    int luma_noise = rng_range(0, 2);
    int base = 512 - ((dx + dy) * 15 * scale >> 6);
    for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
            in->luma[y][x] = clamp(base + ((dx * x + dy * y) * scale >> 5) + rng_range(-luma_noise, luma_noise),
                                   0, 1023);
    if (n < 0)
        return;

    /* predict the 8x8 block from the region's neighbours */
    memset(in->cb, 0, sizeof in->cb);
    memset(in->cr, 0, sizeof in->cr);
    cpe_region_build(in, g->above, g->left, &region);
    cpe_block_eval(&region, &p, 0, 0, &scored);
    cpe_downsample(in->luma, dy_plane);

    int cand = cands[rng_range(0, 3)];
    int gain[2] = {rng_range(-300, 300), rng_range(-300, 300)};
    int amp = rng_range(0, 10);
    for (int y = 0; y < 8; y++) {
        for (int x = 0; x < 8; x++) {
            int ramp = dy_plane[y][x] - 512;

            in->cb[y][x] = clamp(scored.pred[cand][0][y][x] + gain[0] * ramp / 256 + rng_range(-amp, amp), 0, 1023);
            in->cr[y][x] = clamp(scored.pred[cand][1][y][x] + gain[1] * ramp / 256 + rng_range(-amp, amp), 0, 1023);
        }
    }
}

/* Mask of the filter phases that candidate cand of a block steps through */
static uint32_t cand_phases(const cpe_block *b, int cand)
{
    int mode = b->mode[cand];
    int steps = mode >= 34 ? b->g.h : b->g.w;
    uint32_t mask = 0;

    for (int r = 1; r <= steps; r++)
        mask |= 1u << ((r * cpe_angle(mode)) & 31);
    return mask;
}

static int in_top_four(const cpe_block *b, int cand)
{
    for (int rank = 0; rank < 4; rank++)
        if (b->order[rank] == cand)
            return 1;
    return 0;
}

/* Phases of the angular (D1, D2) or fused candidates that rank in the top
   four of a block, so that the records carry their costs */
static uint32_t ranked_phases(const cpe_block *b, int fused)
{
    uint32_t mask = 0;

    for (int cand = 0; cand < CPE_CANDS; cand++) {
        int wanted = fused ? cpe_candidate_output(cand) == CPE_FUSED : cand < 2;

        if (wanted && in_top_four(b, cand))
            mask |= cand_phases(b, cand);
    }
    return mask;
}

/* The region's mode must be D1 of its 8x8 block, and some block eight
   samples long along the mode must rank both D1 and a fused candidate in
   its top four */
static int phases_accept(gen *g, int n, const cpe_region_out *out)
{
    int mode = phase_modes[n % 16];

    (void)g;
    if (out->blocks[0].d1 != mode)
        return 0;
    for (int b = 0; b < CPE_BLOCKS; b++) {
        const cpe_block *scored = &out->blocks[b];
        int length = mode >= 34 ? scored->g.h : scored->g.w;

        if (scored->d1 == mode && length == 8 && in_top_four(scored, 0) &&
            (in_top_four(scored, 7) || in_top_four(scored, 8) || in_top_four(scored, 9)))
            return 1;
    }
    return 0;
}

static int filter_phases_case(const char *dir)
{
    gen g;
    char note[160];
    uint32_t angular = 0, fused = 0;
    uint32_t every = 0xfffffffeu;

    gen_init(&g, "filter_phases", 0x66696c74, fill_phases);
    g.variants = 100000;
    g.accept = phases_accept;
    case_init(g.c, 16, ROW_FIRST | ROW_LAST);
    if (build(&g))
        return -1;
    for (int n = 0; n < 16; n++) {
        for (int b = 0; b < CPE_BLOCKS; b++) {
            angular |= ranked_phases(&g.outs[n].blocks[b], 0);
            fused |= ranked_phases(&g.outs[n].blocks[b], 1);
        }
    }
    snprintf(note, sizeof note, "phases 1-31 missing from ranked angular %08x, fused %08x, after %d tries",
             every & ~angular, every & ~fused, g.tries);
    if ((angular & every) != every || (fused & every) != every) {
        fprintf(stderr, "filter_phases: %s\n", note);
        return -1;
    }
    return finish(&g, dir, note);
}

int main(int argc, char **argv)
{
    const char *dir = argc > 1 ? argv[1] : "tests/cases";
    int status = 0;

    printf("writing cases to %s\n", dir);
    status |= natural_case(dir, "workload", 0x776f7206, 8, 1, ROW_FIRST | ROW_LAST, 0, 0);
    status |= natural_case(dir, "south", 0x736f7574, 16, 1, ROW_FIRST, 0, 0);
    status |= natural_case(dir, "north", 0x6e6f7274, 6, 1, ROW_LAST, 0, 0);
    status |= extremes_case(dir);
    status |= flat_case(dir);
    status |= lm_degenerate_case(dir);
    status |= ties_case(dir);
    status |= same_bin_case(dir);
    status |= split_luma_case(dir);
    status |= fused_winner_case(dir);
    status |= falling_costs_case(dir);
    status |= natural_case(dir, "latency_jit", 0x6c6174, 4, 1, ROW_FIRST | ROW_LAST, 0, CFG_FLAG_JUST_IN_TIME);
    status |= natural_case(dir, "two_rows", 0x74776f, 32, 1, ROW_FIRST, ROW_LAST, 0);
    status |= pair_cases(dir, 0x70616972);
    status |= natural_case(dir, "ctu_step", 0x637475, 20, 2, 0, 0, 0);
    status |= filter_phases_case(dir);

    if (status) {
        fprintf(stderr, "case generation failed\n");
        return 1;
    }
    printf("all cases written\n");
    return 0;
}
