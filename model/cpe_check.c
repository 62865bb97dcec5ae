/* Model self-check */

#include <stdio.h>
#include <string.h>
#include "cpe_model.h"

static int checks;
static int failures;

static void expect(const char *what, long long got, long long want)
{
    checks++;
    if (got != want) {
        failures++;
        printf("  FAIL %s: got %lld, expected %lld\n", what, got, want);
    }
}

static void group(const char *name, int first_check, int first_failure)
{
    printf("%-18s %3d checks, %s\n", name, checks - first_check,
           failures == first_failure ? "ok" : "FAILED");
}

/* 2x2 average with rounding */
static void check_downsample(void)
{
    static const int quad[5][4] = {{1, 2, 2, 2}, {2, 2, 2, 0}, {0, 0, 0, 1}, {1, 1, 1, 0}, {1023, 1023, 1023, 1023}};
    static const int want[5] = {2, 2, 0, 1, 1023};
    int luma[16][16] = {{0}};
    int dy[8][8];

    for (int q = 0; q < 5; q++) {
        luma[0][2 * q] = quad[q][0];
        luma[0][2 * q + 1] = quad[q][1];
        luma[1][2 * q] = quad[q][2];
        luma[1][2 * q + 1] = quad[q][3];
    }
    cpe_downsample(luma, dy);
    for (int q = 0; q < 5; q++)
        expect("DY of a 2x2 quad", dy[0][q], want[q]);
}

static void check_hadamard(void)
{
    int x[16] = {0};
    int t[16];

    /* one row 1 2 3 4 transforms to rows of 10 -2 -4 0 */
    x[0] = 1;
    x[1] = 2;
    x[2] = 3;
    x[3] = 4;
    cpe_hadamard(x, t);
    for (int i = 0; i < 4; i++) {
        expect("T[i][0] of row 1 2 3 4", t[4 * i], 10);
        expect("T[i][1] of row 1 2 3 4", t[4 * i + 1], -2);
        expect("T[i][2] of row 1 2 3 4", t[4 * i + 2], -4);
        expect("T[i][3] of row 1 2 3 4", t[4 * i + 3], 0);
    }
    expect("SATD of row 1 2 3 4", cpe_satd(x), 32);

    /* a single 1 at row 1, column 2 spreads to +-1 everywhere */
    memset(x, 0, sizeof x);
    x[6] = 1;
    cpe_hadamard(x, t);
    expect("T[0][0] of a delta", t[0], 1);
    expect("T[1][0] of a delta", t[4], -1);
    expect("T[0][2] of a delta", t[2], -1);
    expect("T[3][3] of a delta", t[15], 1);
    expect("SATD of a delta", cpe_satd(x), 8);

    /* constant block */
    for (int i = 0; i < 16; i++)
        x[i] = -5;
    expect("SATD of a constant -5", cpe_satd(x), 40);
}

static void check_ref_line(void)
{
    int top[8] = {2, 3, 4, 5, 6, 7, 8, 9};
    int left[8] = {11, 12, 13, 14, 15, 16, 17, 18};
    int line[33];

    cpe_ref_line(top, left, 8, 4, line);
    expect("R[16] corner", line[16], 7);
    expect("R[17]", line[17], 2);
    expect("R[24]", line[24], 9);
    expect("R[32] repeats T[7]", line[32], 9);
    expect("R[15]", line[15], 11);
    expect("R[12]", line[12], 14);
    expect("R[0] repeats L[3]", line[0], 14);
}

static void check_angular(void)
{
    int top[8] = {2, 3, 4, 5, 6, 7, 8, 9};
    int left[8] = {11, 12, 13, 14, 15, 16, 17, 18};
    int line[33];

    /* whole-sample modes on an 8x4 block */
    cpe_ref_line(top, left, 8, 4, line);
    expect("mode 50 at (3,2)", cpe_angular_sample(line, 50, 3, 2), 5);
    expect("mode 18 at (5,2)", cpe_angular_sample(line, 18, 5, 2), 13);
    expect("mode 66 at (3,2)", cpe_angular_sample(line, 66, 3, 2), 8);
    expect("mode 66 at (7,3)", cpe_angular_sample(line, 66, 7, 3), 9);
    expect("mode 2 at (0,0)", cpe_angular_sample(line, 2, 0, 0), 12);
    expect("mode 2 at (2,1)", cpe_angular_sample(line, 2, 2, 1), 14);
    expect("mode 34 at (0,0)", cpe_angular_sample(line, 34, 0, 0), 7);
    expect("mode 34 at (0,1)", cpe_angular_sample(line, 34, 0, 1), 11);
    expect("mode 34 at (3,0)", cpe_angular_sample(line, 34, 3, 0), 4);

    /* phase 5, whose outer taps are unequal (-3 and -2):
       (-3 * 40 + 57 * 80 + 12 * 160 - 2 * 320 + 32) >> 6 = 89 */
    int steep[8] = {10, 20, 40, 80, 160, 320, 640, 1000};
    int side[8] = {6, 12, 18, 24, 30, 36, 42, 48};
    cpe_ref_line(steep, side, 8, 8, line);
    expect("mode 51 at (3,4), phase 5", cpe_angular_sample(line, 51, 3, 4), 89);
    expect("mode 51 at (0,0), phase 1", cpe_angular_sample(line, 51, 0, 0), 10);

    /* negative angle past the corner, phase 12 */
    expect("mode 30 at (0,0)", cpe_angular_sample(line, 30, 0, 0), 7);

    /* clipping both ways at phase 16 */
    int hump[8] = {0, 1023, 1023, 0, 0, 0, 0, 0};
    int dip[8] = {1023, 0, 0, 1023, 1023, 1023, 1023, 1023};
    cpe_ref_line(hump, side, 8, 8, line);
    expect("mode 60 clips to 1023", cpe_angular_sample(line, 60, 1, 0), 1023);
    cpe_ref_line(dip, side, 8, 8, line);
    expect("mode 60 clips to 0", cpe_angular_sample(line, 60, 1, 0), 0);
}

static void check_lm_case(const char *name, const int y[4], const int c[4], int a, int k, int b)
{
    cpe_lm lm;
    char what[80];

    cpe_lm_derive(y, c, &lm);
    snprintf(what, sizeof what, "%s: a", name);
    expect(what, lm.a, a);
    snprintf(what, sizeof what, "%s: k", name);
    expect(what, lm.k, k);
    snprintf(what, sizeof what, "%s: b", name);
    expect(what, lm.b, b);
}

static void check_lm(void)
{
    static const int y1[4] = {400, 100, 300, 200}, c1[4] = {800, 100, 600, 300};
    static const int c2[4] = {100, 800, 300, 600};
    static const int y3[4] = {5, 5, 5, 5}, c3[4] = {1, 2, 3, 4};
    static const int y4[4] = {7, 3, 7, 3}, c4[4] = {10, 20, 30, 40};
    static const int y5[4] = {100, 100, 101, 101}, c5[4] = {0, 0, 1023, 1023};
    static const int c6[4] = {0, 0, 5, 5};
    static const int y7[4] = {1, 2, 3, 4}, c7[4] = {9, 9, 9, 9};
    cpe_lm lm;

    /* worked examples */
    check_lm_case("slope 2.5", y1, c1, 10, 2, -175);
    cpe_lm_derive(y1, c1, &lm);
    expect("slope 2.5: rank of pair 0", lm.rank[0], 3);
    expect("slope 2.5: rank of pair 3", lm.rank[3], 1);
    expect("slope 2.5: xMin", lm.x_min, 150);
    expect("slope 2.5: yMax", lm.y_max, 700);
    expect("slope 2.5: prediction at 250", cpe_lm_sample(&lm, 250), 450);
    check_lm_case("slope -2.5", y1, c2, -10, 2, 1075);
    check_lm_case("equal luma", y3, c3, 0, 0, 2);
    check_lm_case("luma ties by pair", y4, c4, -5, 1, 38);
    cpe_lm_derive(y4, c4, &lm);
    expect("luma ties by pair: rank of pair 2", lm.rank[2], 3);
    check_lm_case("k = -7 clamped", y5, c5, 15, 1, -750);
    cpe_lm_derive(y5, c5, &lm);
    expect("k = -7 clamped: prediction at 101", cpe_lm_sample(&lm, 101), 7);
    check_lm_case("k = 0 clamped", y5, c6, 15, 1, -750);
    check_lm_case("flat chroma", y7, c7, 0, 4, 9);

    /* pair positions */
    int top_y[8], left_y[8], pair_y[4], pair_c[4];
    for (int i = 0; i < 8; i++) {
        top_y[i] = 10 + i;
        left_y[i] = 20 + i;
    }
    cpe_lm_pairs(CPE_LM, 8, 4, top_y, left_y, top_y, left_y, pair_y, pair_c);
    expect("LM 8x4 pair 0", pair_y[0], 12);
    expect("LM 8x4 pair 1", pair_y[1], 16);
    expect("LM 8x4 pair 2", pair_y[2], 21);
    expect("LM 8x4 pair 3", pair_y[3], 23);
    cpe_lm_pairs(CPE_LM_A, 4, 8, top_y, left_y, top_y, left_y, pair_y, pair_c);
    expect("LM-A 4 wide pair 0", pair_y[0], 10);
    expect("LM-A 4 wide pair 3", pair_y[3], 13);
    cpe_lm_pairs(CPE_LM_A, 8, 8, top_y, left_y, top_y, left_y, pair_y, pair_c);
    expect("LM-A 8 wide pair 1", pair_y[1], 13);
    cpe_lm_pairs(CPE_LM_L, 4, 8, top_y, left_y, top_y, left_y, pair_y, pair_c);
    expect("LM-L 8 high pair 0", pair_y[0], 21);
    expect("LM-L 8 high pair 3", pair_y[3], 27);
}

static void check_quantizer(void)
{
    static const int cases[][3] = {
        {0, 0, 0}, {5, 0, 50}, {0, -7, 18}, {0, 5, 18},
        {4, 4, 2}, {4, -4, 34}, {-4, 4, 34}, {-4, -4, 2},
        {1, 64, 18}, {1, 63, 17}, {-1, 63, 19}, {63, 1, 51}, {63, -1, 49},
        {-7, 32, 23}, {-8, 32, 24}, {32, 7, 55},
        {64, 63, 66}, {63, 63, 2}, {-64, 63, 34},
    };
    char what[64];

    for (size_t i = 0; i < sizeof cases / sizeof cases[0]; i++) {
        snprintf(what, sizeof what, "mode of gx %d gy %d", cases[i][0], cases[i][1]);
        expect(what, cpe_quantize(cases[i][0], cases[i][1]), cases[i][2]);
    }
}

static void check_sobel(void)
{
    int ramp[8][8], dot[8][8] = {{0}};
    int gx, gy;

    for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
            ramp[y][x] = 10 * x;
    dot[3][3] = 100;

    cpe_sobel(ramp, 3, 4, &gx, &gy);
    expect("ramp gx inside", gx, 80);
    expect("ramp gy inside", gy, 0);
    cpe_sobel(ramp, 3, 0, &gx, &gy);
    expect("ramp gx at the left edge", gx, 40);
    cpe_sobel(ramp, 0, 7, &gx, &gy);
    expect("ramp gx at the right edge", gx, 40);
    cpe_sobel(dot, 3, 2, &gx, &gy);
    expect("dot gx from the left", gx, 200);
    expect("dot gy from the left", gy, 0);
    cpe_sobel(dot, 2, 3, &gx, &gy);
    expect("dot gy from above", gy, 200);
    cpe_sobel(dot, 2, 2, &gx, &gy);
    expect("dot gx diagonal", gx, 100);
    expect("dot gy diagonal", gy, 100);
}

static void check_histogram(void)
{
    int flat[8][8], ramp[8][8];
    int hist[CPE_BINS];
    int d1, d2;
    cpe_geom whole = {0, 0, 8, 8};
    cpe_geom corner = {4, 0, 4, 4};

    for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++) {
            flat[y][x] = 321;
            ramp[y][x] = 10 * x;
        }

    /* flat block: no votes */
    cpe_histogram(flat, &whole, hist);
    cpe_top_two(hist, &d1, &d2);
    expect("flat block D1", d1, 50);
    expect("flat block D2", d2, 18);

    /* ramp along x votes mode 50 */
    cpe_histogram(ramp, &whole, hist);
    expect("ramp 8x8 count of mode 50", hist[48], 4480);
    cpe_histogram(ramp, &corner, hist);
    expect("ramp 4x4 at (4,0) count of mode 50", hist[48], 1120);
    cpe_top_two(hist, &d1, &d2);
    expect("ramp D1", d1, 50);
    expect("ramp D2", d2, 18);

    /* empty bins and ties */
    memset(hist, 0, sizeof hist);
    hist[16] = 5;
    cpe_top_two(hist, &d1, &d2);
    expect("only mode 18: D1", d1, 18);
    expect("only mode 18: D2", d2, 50);
    memset(hist, 0, sizeof hist);
    hist[5] = 9;
    cpe_top_two(hist, &d1, &d2);
    expect("only mode 7: D2", d2, 50);
    memset(hist, 0, sizeof hist);
    hist[28] = 40;
    hist[18] = 40;
    cpe_top_two(hist, &d1, &d2);
    expect("tie of modes 30 and 20: D1", d1, 20);
    expect("tie of modes 30 and 20: D2", d2, 30);
    memset(hist, 0, sizeof hist);
    hist[38] = 5;
    hist[8] = 7;
    cpe_top_two(hist, &d1, &d2);
    expect("counts 7 and 5: D1", d1, 10);
    expect("counts 7 and 5: D2", d2, 40);
}

static void check_candidates(void)
{
    int mode[CPE_CANDS];

    cpe_candidate_modes(50, 18, mode);
    expect("D1 50 D2 18: V", mode[2], 66);
    expect("D1 50 D2 18: H", mode[3], 2);
    expect("D1 50 D2 18: LM mode", mode[5], 0);
    expect("D1 50 D2 18: fused mode", mode[9], 50);
    cpe_candidate_modes(27, 26, mode);
    expect("D1 27 D2 26: V", mode[2], 50);
    expect("D1 27 D2 26: H", mode[3], 18);
    cpe_candidate_modes(34, 18, mode);
    expect("D1 34 D2 18: V", mode[2], 50);
    expect("D1 34 D2 18: H", mode[3], 2);

    expect("fuse at (0,0) of 8x8", cpe_fuse(102, 200, 0, 0, 8, 8), 176);
    expect("fuse at (7,7) of 8x8", cpe_fuse(100, 200, 7, 7, 8, 8), 100);
    expect("fuse at (3,1) of 4x8", cpe_fuse(100, 200, 3, 1, 4, 8), 138);
    expect("fuse at (3,3) of 8x4", cpe_fuse(100, 200, 3, 3, 8, 4), 125);
}

/* Costs of a 4x4 block from a constant source and prediction */
static int block_cost(int src_cb, int src_cr, int pred_cb, int pred_cr, int *joint)
{
    static cpe_region region;
    static cpe_block b;
    cpe_params p = {0x180, {3, 3, 3, 3, 3, 3, 3, 3, 3, 3}};

    memset(&b, 0, sizeof b);
    b.g.w = 4;
    b.g.h = 4;
    for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++) {
            region.plane[CPE_CB][y][x] = src_cb;
            region.plane[CPE_CR][y][x] = src_cr;
            b.pred[0][0][y][x] = pred_cb;
            b.pred[0][1][y][x] = pred_cr;
        }
    cpe_block_cost(&region, &p, &b, 0);
    *joint = b.joint[0];
    return b.cost[0];
}

static void check_cost(void)
{
    int joint;

    /* Flat 4x4 residuals, where the SATD of a flat v is 8 |v| and the rate
       cost is (0x180 * 3) >> 8 = 4. */

    /* rCb 3, rCr -3: rJ 3 leaves no error, Djoint 24 + 0 + 0 = 24 against
       Dsep 24 + 24 = 48 */
    expect("cost, residuals 3 and -3", block_cost(10, 7, 7, 10, &joint), 28);
    expect("joint, residuals 3 and -3", joint, 1);

    /* rCb 3, rCr 1: rJ 1, eCb 2, eCr 2, Djoint 8 + 16 + 16 = 40 against
       Dsep 24 + 8 = 32 */
    expect("cost, residuals 3 and 1", block_cost(10, 8, 7, 7, &joint), 36);
    expect("joint, residuals 3 and 1", joint, 0);

    /* rCb 1, rCr 1: rJ 0, Djoint 0 + 8 + 8 = 16 equals Dsep 16 */
    expect("cost, residuals 1 and 1", block_cost(8, 8, 7, 7, &joint), 20);
    expect("joint, residuals 1 and 1", joint, 0);

    /* rCb -3, rCr 2: rJ floors to -3, eCb 0, eCr -1, Djoint 24 + 0 + 8 = 32
       against Dsep 24 + 16 = 40 (a truncated rJ of -2 would give 24) */
    expect("cost, residuals -3 and 2", block_cost(4, 9, 7, 7, &joint), 36);
    expect("joint, residuals -3 and 2", joint, 1);

    /* rates */
    cpe_params p;
    cpe_params_from_regs(0x100, 0x44423332, 0x55, &p);
    expect("reset rate of candidate 0", p.rate[0], 2);
    expect("reset rate of candidate 5", p.rate[5], 4);
    expect("reset rate of candidate 8", p.rate[8], 5);
    expect("reset rate cost of candidate 9", cpe_rate_cost(&p, 9), 5);
    cpe_params_from_regs(0x1ff, 0x50000000, 0xf0, &p);
    expect("rate cost 0x1ff x 5", cpe_rate_cost(&p, 7), 9);
    cpe_params_from_regs(0xffff, 0, 0xf0, &p);
    expect("rate cost 0xffff x 15", cpe_rate_cost(&p, 9), 3839);

    /* ranking, ties to the lower index */
    int cost[CPE_CANDS] = {5, 3, 3, 9, 1, 7, 3, 2, 8, 0};
    int order[CPE_CANDS];
    static const int want[CPE_CANDS] = {9, 4, 7, 1, 2, 6, 0, 5, 8, 3};
    cpe_rank(cost, order);
    for (int r = 0; r < CPE_CANDS; r++)
        expect("rank order", order[r], want[r]);
}

static void check_outputs(void)
{
    static cpe_block b;
    int beat[8][16];
    uint64_t word[CPE_SOUTH_WORDS];
    int dy_row[8] = {1, 2, 3, 4, 5, 6, 7, 8};
    int cb_row[8] = {1023, 0, 0, 0, 0, 0, 0, 9};
    int cr_row[8] = {0, 0, 0, 0, 0, 0, 0, 0};

    /* record fields */
    memset(&b, 0, sizeof b);
    b.order[2] = 8;
    b.cost[8] = 0x12345;
    b.mode[8] = 37;
    b.joint[8] = 1;
    expect("record", (long long)cpe_record(&b, 2, 3, 2, 13, 200), 0x646de4b012345LL);

    /* prediction beats of an 8x4 block and a 4x8 block */
    for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++) {
            b.pred[8][0][y][x] = 10 * y + x;
            b.pred[8][1][y][x] = 100 + 10 * y + x;
        }
    b.order[0] = 8;
    b.g.w = 8;
    b.g.h = 4;
    cpe_pred_beats(&b, beat);
    expect("8x4 beat 0 sample 5", beat[0][5], 11);
    expect("8x4 beat 1 sample 15", beat[1][15], 133);
    expect("8x4 beat 2 sample 0", beat[2][0], 4);
    b.g.w = 4;
    b.g.h = 8;
    cpe_pred_beats(&b, beat);
    expect("4x8 beat 2 sample 0", beat[2][0], 40);
    expect("4x8 beat 3 sample 6", beat[3][6], 152);

    /* south words */
    cpe_south_words(dy_row, cb_row, cr_row, word);
    expect("south word 0", (long long)word[0], 0x100300801LL);
    expect("south word 2", (long long)word[2], 0x3ffLL);
    expect("south word 3", (long long)word[3], 0x240000000LL);
    expect("south word 4", (long long)word[4], 0);

    /* geometry */
    cpe_geom g;
    cpe_block_geom(2, 1, &g);
    expect("pass 2 block 1 x", g.bx, 4);
    expect("pass 2 block 1 height", g.h, 8);
    cpe_block_geom(3, 2, &g);
    expect("pass 3 block 2 y", g.by, 4);
    expect("blocks of pass 1", cpe_pass_blocks(1), 2);
    expect("number of pass 3 block 3", cpe_block_number(3, 3), 8);
}

/* Regions marked by their s_nbr beats: sample i of beat k of region n is 32 n + 8 k + i */
static void check_row(void)
{
    static cpe_region_in in;
    static cpe_region_out out;
    static cpe_row row;
    static uint64_t north[2 * CPE_LINE_WORDS];
    cpe_params p = {0x100, {2, 3, 3, 3, 2, 4, 4, 4, 5, 5}};
    int above[3][8], left[3][8];

    for (int i = 0; i < 2 * CPE_LINE_WORDS; i++)
        north[i] = (uint64_t)(i + 1) | (uint64_t)(i + 2) << 10 | (uint64_t)(i + 3) << 20 | (uint64_t)(i + 4) << 30;

    /* a row that is not the first: ry 0 reads the north line */
    cpe_row_start(&row, 2, 0, north, 2 * CPE_LINE_WORDS);
    for (int n = 0; n < 32; n++) {
        memset(&in, 0, sizeof in);
        for (int k = 0; k < 4; k++)
            for (int i = 0; i < 8; i++)
                in.nbr[k][i] = 32 * n + 8 * k + i;
        for (int y = 0; y < 16; y++)
            for (int x = 0; x < 16; x++)
                in.luma[y][x] = n;

        cpe_row_neighbours(&row, above, left);
        if (n == 0) {
            expect("region 0 left", left[CPE_CB][3], 512);
            expect("region 0 AY[0]", above[CPE_Y][0], 1);
            expect("region 0 AY[4]", above[CPE_Y][4], 2);
            expect("region 0 ACb[5]", above[CPE_CB][5], 5);
            expect("region 0 ACr[7]", above[CPE_CR][7], 9);
        }
        if (n == 1)
            expect("region 1 ACb[0] from word 8", above[CPE_CB][0], 9);
        if (n == 5) {
            expect("region 5 above Y", above[CPE_Y][2], 1);
            expect("region 5 above Cb", above[CPE_CB][2], 50);
            expect("region 5 above Cr", above[CPE_CR][6], 62);
            expect("region 5 left Y", left[CPE_Y][0], 4);
            expect("region 5 left Cb", left[CPE_CB][1], 129);
            expect("region 5 left Cr", left[CPE_CR][7], 143);
        }
        if (n == 20) {
            expect("CTU 1 region 4 left Cb", left[CPE_CB][0], 224);
            expect("CTU 1 region 4 left Y", left[CPE_Y][0], 7);
            expect("CTU 1 region 4 above Cr", above[CPE_CR][0], 536);
        }
        if (n == 16)
            expect("CTU 1 region 0 ACb[0] from word 26", above[CPE_CB][0], 27);
        cpe_row_region(&row, &p, &in, &out);
        expect("south words", out.south_words, n % 16 >= 12 ? CPE_SOUTH_WORDS : 0);
        if (n == 13) {
            expect("record CTU and region", (long long)(out.record[0] >> 39), 13);
            expect("south word 1 of region 13", (long long)out.south[1], 0x340d0340dLL);
            expect("south word 5 of region 13", (long long)out.south[5], 0x6fdbe6f5bcLL);
        }
        if (n == 17)
            expect("record CTU 1 region 1", (long long)(out.record[35] >> 39), (1 << 4) | 1);
    }

    /* a last row sends nothing south */
    cpe_row_start(&row, 1, 2, north, CPE_LINE_WORDS);
    for (int n = 0; n < 16; n++) {
        cpe_row_region(&row, &p, &in, &out);
        if (n >= 12)
            expect("south words of a last row", out.south_words, 0);
    }

    /* a row that is not the first fails without its north line */
    cpe_row_start(&row, 1, 0, north, 0);
    expect("missing north line", cpe_row_region(&row, &p, &in, &out), -1);
}

/* Table properties */
static void check_tables(void)
{
    for (int f = 0; f < 32; f++)
        expect("filter phase sums to 64",
               cpe_filter(f, 0) + cpe_filter(f, 1) + cpe_filter(f, 2) + cpe_filter(f, 3), 64);
    for (int m = 2; m <= 66; m++)
        expect("angle of m equals angle of 68 - m", cpe_angle(m), cpe_angle(68 - m));
    expect("angle of mode 34", cpe_angle(34), -32);
    expect("angle of mode 23", cpe_angle(23), -6);
    expect("filter phase 21 tap 0", cpe_filter(21, 0), -3);
    expect("filter phase 21 tap 3", cpe_filter(21, 3), -6);
    for (int f = 1; f < 32; f++)
        for (int k = 0; k < 4; k++)
            expect("filter mirror-symmetric", cpe_filter(32 - f, k), cpe_filter(f, 3 - k));
}

int main(void)
{
    struct {
        const char *name;
        void (*run)(void);
    } groups[] = {
        {"downsample", check_downsample}, {"hadamard", check_hadamard}, {"reference line", check_ref_line},
        {"angular", check_angular}, {"linear models", check_lm}, {"quantizer", check_quantizer},
        {"sobel", check_sobel}, {"histogram", check_histogram}, {"candidates", check_candidates},
        {"cost and rank", check_cost}, {"outputs", check_outputs}, {"row context", check_row},
        {"tables", check_tables},
    };

    for (size_t i = 0; i < sizeof groups / sizeof groups[0]; i++) {
        int first_check = checks;
        int first_failure = failures;

        groups[i].run();
        group(groups[i].name, first_check, first_failure);
    }
    printf("model self-check: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
