/* yuhina-cpe reference model */

#include <string.h>
#include "cpe_model.h"

/* angle of modes 2..66 */
static const int angle_table[67] = {
    0, 0,
    32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0,
    -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32,
    -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0,
    1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32,
};

/* H.266's intra interpolation filter fC, mirror-symmetric:
   fC[32 - f][k] = fC[f][3 - k]. */
static const int filter_table[32][4] = {
    {0, 64, 0, 0}, {-1, 63, 2, 0}, {-2, 62, 4, 0}, {-2, 60, 7, -1},
    {-2, 58, 10, -2}, {-3, 57, 12, -2}, {-4, 56, 14, -2}, {-4, 55, 15, -2},
    {-4, 54, 16, -2}, {-5, 53, 18, -2}, {-6, 52, 20, -2}, {-6, 49, 24, -3},
    {-6, 46, 28, -4}, {-5, 44, 29, -4}, {-4, 42, 30, -4}, {-4, 39, 33, -4},
    {-4, 36, 36, -4}, {-4, 33, 39, -4}, {-4, 30, 42, -4}, {-4, 29, 44, -5},
    {-4, 28, 46, -6}, {-3, 24, 49, -6}, {-2, 20, 52, -6}, {-2, 18, 53, -5},
    {-2, 16, 54, -4}, {-2, 15, 55, -4}, {-2, 14, 56, -4}, {-2, 12, 57, -3},
    {-2, 10, 58, -2}, {-1, 7, 60, -2}, {0, 4, 62, -2}, {0, 2, 63, -1},
};

static const int div_sig[16] = {0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0};

static const int quant_table[17] = {0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32};

/* block origins and sizes by pass */
static const int pass_first_block[4] = {0, 1, 3, 5};
static const int pass_size[4][2] = {{8, 8}, {8, 4}, {4, 8}, {4, 4}};
static const int pass_origin[4][4][2] = {
    {{0, 0}},
    {{0, 0}, {0, 4}},
    {{0, 0}, {4, 0}},
    {{0, 0}, {4, 0}, {0, 4}, {4, 4}},
};

static int clamp(int v, int lo, int hi)
{
    return v < lo ? lo : (v > hi ? hi : v);
}

static int iabs(int v)
{
    return v < 0 ? -v : v;
}

int cpe_clip1(int v)
{
    return clamp(v, 0, 1023);
}

int cpe_floor_log2(unsigned v)
{
    int n = -1;

    while (v) {
        v >>= 1;
        n++;
    }
    return n;
}

int cpe_angle(int mode)
{
    return angle_table[mode];
}

int cpe_filter(int phase, int tap)
{
    return filter_table[phase][tap];
}

void cpe_params_from_regs(uint32_t lambda, uint32_t rate_lo, uint32_t rate_hi, cpe_params *p)
{
    p->lambda = lambda & 0xffff;
    for (int c = 0; c < 8; c++)
        p->rate[c] = (rate_lo >> (4 * c)) & 15;
    p->rate[8] = rate_hi & 15;
    p->rate[9] = (rate_hi >> 4) & 15;
}

int cpe_pass_blocks(int pass)
{
    return 64 / (pass_size[pass][0] * pass_size[pass][1]);
}

void cpe_block_geom(int pass, int block, cpe_geom *g)
{
    g->w = pass_size[pass][0];
    g->h = pass_size[pass][1];
    g->bx = pass_origin[pass][block][0];
    g->by = pass_origin[pass][block][1];
}

int cpe_block_number(int pass, int block)
{
    return pass_first_block[pass] + block;
}

void cpe_downsample(const int luma[16][16], int dy[8][8])
{
    for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
            dy[y][x] = (luma[2 * y][2 * x] + luma[2 * y][2 * x + 1] +
                        luma[2 * y + 1][2 * x] + luma[2 * y + 1][2 * x + 1] + 2) >> 2;
}

void cpe_region_build(const cpe_region_in *in, const int above[3][8], const int left[3][8], cpe_region *region)
{
    cpe_downsample(in->luma, region->plane[CPE_Y]);
    memcpy(region->plane[CPE_CB], in->cb, sizeof in->cb);
    memcpy(region->plane[CPE_CR], in->cr, sizeof in->cr);
    memcpy(region->above, above, sizeof region->above);
    memcpy(region->left, left, sizeof region->left);
}

void cpe_block_refs(const cpe_region *region, const cpe_geom *g, int top[3][8], int left[3][8])
{
    for (int p = 0; p < 3; p++) {
        for (int i = 0; i < g->w; i++)
            top[p][i] = g->by == 0 ? region->above[p][g->bx + i] : region->plane[p][g->by - 1][g->bx + i];
        for (int j = 0; j < g->h; j++)
            left[p][j] = g->bx == 0 ? region->left[p][g->by + j] : region->plane[p][g->by + j][g->bx - 1];
    }
}

void cpe_ref_line(const int *top, const int *left, int w, int h, int line[33])
{
    line[16] = (top[0] + left[0] + 1) >> 1;
    for (int i = 0; i < 16; i++) {
        line[17 + i] = top[i < w - 1 ? i : w - 1];
        line[15 - i] = left[i < h - 1 ? i : h - 1];
    }
}

/* Vertical modes step along the top edge and horizontal ones along the
   left edge, with x and y swapped. Both read on past the corner. */
int cpe_angular_sample(const int line[33], int mode, int x, int y)
{
    int vertical = mode >= 34;
    int along = vertical ? x : y;
    int across = vertical ? y : x;
    int p = (across + 1) * angle_table[mode];
    int base = p >> 5;
    int phase = p & 31;
    int sum = 32;

    for (int k = 0; k < 4; k++) {
        int i = base + along + k - 1;
        int index = vertical ? clamp(17 + i, 0, 32) : clamp(15 - i, 0, 32);
        sum += filter_table[phase][k] * line[index];
    }
    return cpe_clip1(sum >> 6);
}

void cpe_lm_pairs(int model, int w, int h, const int *top_y, const int *left_y,
                  const int *top_c, const int *left_c, int pair_y[4], int pair_c[4])
{
    for (int n = 0; n < 4; n++) {
        int from_top;
        int position;

        if (model == CPE_LM) {
            from_top = n < 2;
            position = from_top ? (2 * n + 1) * w / 4 : (2 * (n - 2) + 1) * h / 4;
        } else {
            from_top = model == CPE_LM_A;
            position = (2 * n + 1) * (from_top ? w : h) / 8;
        }
        pair_y[n] = from_top ? top_y[position] : left_y[position];
        pair_c[n] = from_top ? top_c[position] : left_c[position];
    }
}

void cpe_lm_derive(const int pair_y[4], const int pair_c[4], cpe_lm *lm)
{
    int group[4];

    memcpy(lm->pair_y, pair_y, sizeof lm->pair_y);
    memcpy(lm->pair_c, pair_c, sizeof lm->pair_c);

    /* rank by luma, ties by pair order */
    for (int n = 0; n < 4; n++) {
        int r = 0;

        for (int q = 0; q < 4; q++)
            if (pair_y[q] < pair_y[n] || (pair_y[q] == pair_y[n] && q < n))
                r++;
        lm->rank[n] = r;
        group[r] = n;
    }

    lm->x_min = (pair_y[group[0]] + pair_y[group[1]] + 1) >> 1;
    lm->y_min = (pair_c[group[0]] + pair_c[group[1]] + 1) >> 1;
    lm->x_max = (pair_y[group[2]] + pair_y[group[3]] + 1) >> 1;
    lm->y_max = (pair_c[group[2]] + pair_c[group[3]] + 1) >> 1;
    lm->diff = lm->x_max - lm->x_min;
    lm->diff_c = lm->y_max - lm->y_min;
    lm->clamped = 0;

    if (lm->diff == 0) {
        lm->a = 0;
        lm->k = 0;
        lm->b = lm->y_min;
        return;
    }

    /* derive scale and shift */
    int x = cpe_floor_log2(lm->diff);
    int norm = ((lm->diff << 4) >> x) & 15;
    x += norm != 0;
    int y = lm->diff_c != 0 ? cpe_floor_log2(iabs(lm->diff_c)) + 1 : 0;
    lm->a = y == 0 ? 0 : (lm->diff_c * (div_sig[norm] | 8) + (1 << (y - 1))) >> y;
    lm->k = 3 + x - y;
    if (lm->k < 1) {
        lm->k = 1;
        lm->a = lm->a > 0 ? 15 : (lm->a < 0 ? -15 : 0);
        lm->clamped = 1;
    }

    lm->b = lm->y_min - ((lm->a * lm->x_min) >> lm->k);
}

int cpe_lm_sample(const cpe_lm *lm, int dy)
{
    return cpe_clip1(((dy * lm->a) >> lm->k) + lm->b);
}

void cpe_sobel(const int dy[8][8], int row, int col, int *gx, int *gy)
{
    int d[3][3];

    for (int r = -1; r <= 1; r++)
        for (int c = -1; c <= 1; c++)
            d[r + 1][c + 1] = dy[clamp(row + r, 0, 7)][clamp(col + c, 0, 7)];

    *gx = (d[0][2] + 2 * d[1][2] + d[2][2]) - (d[0][0] + 2 * d[1][0] + d[2][0]);
    *gy = (d[2][0] + 2 * d[2][1] + d[2][2]) - (d[0][0] + 2 * d[0][1] + d[0][2]);
}

/* Return the mode that the gradient votes for, or 0 for no vote */
int cpe_quantize(int gx, int gy)
{
    int ax = iabs(gx);
    int ay = iabs(gy);
    int lo = ax < ay ? ax : ay;
    int hi = ax < ay ? ay : ax;
    int q = 0;

    if (gx == 0 && gy == 0)
        return 0;

    for (int j = 0; j < 16; j++)
        if (64 * lo > (quant_table[j] + quant_table[j + 1]) * hi)
            q++;

    int positive = (gx >= 0 && gy >= 0) || (gx <= 0 && gy <= 0);
    if (ax <= ay)
        return positive ? 18 - q : 18 + q;
    return positive ? 50 + q : 50 - q;
}

void cpe_histogram(const int dy[8][8], const cpe_geom *g, int hist[CPE_BINS])
{
    memset(hist, 0, CPE_BINS * sizeof hist[0]);
    for (int y = 0; y < g->h; y++) {
        for (int x = 0; x < g->w; x++) {
            int gx, gy;

            cpe_sobel(dy, g->by + y, g->bx + x, &gx, &gy);
            int mode = cpe_quantize(gx, gy);
            if (mode)
                hist[mode - 2] += iabs(gx) + iabs(gy);
        }
    }
}

/* Order bins by count, then by bin. Empty bins come last, with mode 50
   ahead of mode 18 ahead of the rest. */
static int bin_before(const int hist[CPE_BINS], int a, int b)
{
    if (hist[a] != hist[b])
        return hist[a] > hist[b];
    if (hist[a] == 0) {
        int order_a = a == 48 ? 0 : (a == 16 ? 1 : 2);
        int order_b = b == 48 ? 0 : (b == 16 ? 1 : 2);

        if (order_a != order_b)
            return order_a < order_b;
    }
    return a < b;
}

void cpe_top_two(const int hist[CPE_BINS], int *d1, int *d2)
{
    int first = 0;
    int second = -1;

    for (int bin = 1; bin < CPE_BINS; bin++)
        if (bin_before(hist, bin, first))
            first = bin;
    for (int bin = 0; bin < CPE_BINS; bin++)
        if (bin != first && (second < 0 || bin_before(hist, bin, second)))
            second = bin;

    *d1 = first + 2;
    *d2 = second + 2;
}

void cpe_candidate_modes(int d1, int d2, int mode[CPE_CANDS])
{
    mode[0] = d1;
    mode[1] = d2;
    mode[2] = (d1 == 50 || d2 == 50) ? 66 : 50;
    mode[3] = (d1 == 18 || d2 == 18) ? 2 : 18;
    for (int c = 4; c < 7; c++)
        mode[c] = 0;
    for (int c = 7; c < 10; c++)
        mode[c] = d1;
}

int cpe_candidate_output(int cand)
{
    return cand < 4 ? CPE_ANGULAR : (cand < 7 ? CPE_LINEAR : CPE_FUSED);
}

int cpe_candidate_model(int cand)
{
    return cand < 7 ? cand - 4 : cand - 7;
}

int cpe_fuse(int linear, int angular, int x, int y, int w, int h)
{
    int weight = 2 + (x >> (cpe_floor_log2(w) - 2)) + (y >> (cpe_floor_log2(h) - 2));

    return (weight * linear + (8 - weight) * angular + 4) >> 3;
}

void cpe_predict(const cpe_region *region, cpe_block *b, int cand)
{
    int output = cpe_candidate_output(cand);
    const cpe_geom *g = &b->g;

    for (int ch = 0; ch < 2; ch++) {
        for (int y = 0; y < g->h; y++) {
            for (int x = 0; x < g->w; x++) {
                int angular = 0;
                int linear = 0;

                if (output != CPE_LINEAR)
                    angular = cpe_angular_sample(b->line[ch], b->mode[cand], x, y);
                if (output != CPE_ANGULAR)
                    linear = cpe_lm_sample(&b->lm[cpe_candidate_model(cand)][ch],
                                           region->plane[CPE_Y][g->by + y][g->bx + x]);
                if (output == CPE_ANGULAR)
                    b->pred[cand][ch][y][x] = angular;
                else if (output == CPE_LINEAR)
                    b->pred[cand][ch][y][x] = linear;
                else
                    b->pred[cand][ch][y][x] = cpe_fuse(linear, angular, x, y, g->w, g->h);
            }
        }
    }
}

static const int hadamard_matrix[4][4] = {
    {1, 1, 1, 1}, {1, -1, 1, -1}, {1, 1, -1, -1}, {1, -1, -1, 1},
};

void cpe_hadamard(const int in[16], int out[16])
{
    int rows[16];

    /* multiply by H from the left */
    for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) {
            int s = 0;

            for (int a = 0; a < 4; a++)
                s += hadamard_matrix[i][a] * in[4 * a + j];
            rows[4 * i + j] = s;
        }

    /* then by H from the right */
    for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) {
            int s = 0;

            for (int a = 0; a < 4; a++)
                s += rows[4 * i + a] * hadamard_matrix[a][j];
            out[4 * i + j] = s;
        }
}

int cpe_satd(const int in[16])
{
    int t[16];
    int sum = 0;

    cpe_hadamard(in, t);
    for (int i = 0; i < 16; i++)
        sum += iabs(t[i]);
    return (sum + 1) >> 1;
}

int cpe_rate_cost(const cpe_params *p, int cand)
{
    return (p->lambda * p->rate[cand]) >> 8;
}

void cpe_block_cost(const cpe_region *region, const cpe_params *p, cpe_block *b, int cand)
{
    const cpe_geom *g = &b->g;
    int columns = g->w / 4;
    int subs = g->w * g->h / 16;

    b->dsep[cand] = 0;
    b->djoint[cand] = 0;
    for (int s = 0; s < subs; s++) {
        int ox = 4 * (s % columns);
        int oy = 4 * (s / columns);
        int res[CPE_SATDS][16];

        /* form the residuals of one sub-block and the errors of rJ */
        for (int i = 0; i < 16; i++) {
            int y = oy + (i >> 2);
            int x = ox + (i & 3);
            int r_cb = region->plane[CPE_CB][g->by + y][g->bx + x] - b->pred[cand][0][y][x];
            int r_cr = region->plane[CPE_CR][g->by + y][g->bx + x] - b->pred[cand][1][y][x];
            int r_j = (r_cb - r_cr) >> 1;

            res[CPE_SATD_CB][i] = r_cb;
            res[CPE_SATD_CR][i] = r_cr;
            res[CPE_SATD_J][i] = r_j;
            res[CPE_SATD_ECB][i] = r_cb - r_j;
            res[CPE_SATD_ECR][i] = r_cr + r_j;
        }

        for (int r = 0; r < CPE_SATDS; r++)
            b->satd[cand][s][r] = cpe_satd(res[r]);
        b->dsep[cand] += b->satd[cand][s][CPE_SATD_CB] + b->satd[cand][s][CPE_SATD_CR];
        b->djoint[cand] += b->satd[cand][s][CPE_SATD_J] + b->satd[cand][s][CPE_SATD_ECB]
                         + b->satd[cand][s][CPE_SATD_ECR];
    }

    b->joint[cand] = b->djoint[cand] < b->dsep[cand];
    b->dist[cand] = b->joint[cand] ? b->djoint[cand] : b->dsep[cand];
    b->cost[cand] = b->dist[cand] + cpe_rate_cost(p, cand);
}

void cpe_rank(const int cost[CPE_CANDS], int order[CPE_CANDS])
{
    for (int c = 0; c < CPE_CANDS; c++) {
        int r = 0;

        for (int q = 0; q < CPE_CANDS; q++)
            if (cost[q] < cost[c] || (cost[q] == cost[c] && q < c))
                r++;
        order[r] = c;
    }
}

void cpe_block_eval(const cpe_region *region, const cpe_params *p, int pass, int block, cpe_block *b)
{
    memset(b, 0, sizeof *b);
    cpe_block_geom(pass, block, &b->g);
    const cpe_geom *g = &b->g;

    /* build references and models */
    cpe_block_refs(region, g, b->top, b->left);
    for (int ch = 0; ch < 2; ch++) {
        cpe_ref_line(b->top[ch + 1], b->left[ch + 1], g->w, g->h, b->line[ch]);
        for (int m = 0; m < 3; m++) {
            int pair_y[4], pair_c[4];

            cpe_lm_pairs(m, g->w, g->h, b->top[CPE_Y], b->left[CPE_Y],
                         b->top[ch + 1], b->left[ch + 1], pair_y, pair_c);
            cpe_lm_derive(pair_y, pair_c, &b->lm[m][ch]);
        }
    }

    /* derive D1 and D2 */
    cpe_histogram(region->plane[CPE_Y], g, b->hist);
    cpe_top_two(b->hist, &b->d1, &b->d2);
    cpe_candidate_modes(b->d1, b->d2, b->mode);

    /* score every candidate */
    for (int c = 0; c < CPE_CANDS; c++) {
        cpe_predict(region, b, c);
        cpe_block_cost(region, p, b, c);
    }
    cpe_rank(b->cost, b->order);
}

uint64_t cpe_record(const cpe_block *b, int rank, int pass, int block, int index, int ctu)
{
    int c = b->order[rank];

    return (uint64_t)(b->cost[c] & 0x1fffff)
         | (uint64_t)c << 21
         | (uint64_t)b->mode[c] << 25
         | (uint64_t)rank << 32
         | (uint64_t)b->joint[c] << 34
         | (uint64_t)pass << 35
         | (uint64_t)block << 37
         | (uint64_t)index << 39
         | (uint64_t)(ctu & 0xff) << 43;
}

/* Each sub-block of the winner gives a Cb beat and a Cr beat */
void cpe_pred_beats(const cpe_block *b, int beat[8][16])
{
    int c = b->order[0];
    int columns = b->g.w / 4;
    int subs = b->g.w * b->g.h / 16;

    for (int s = 0; s < subs; s++)
        for (int ch = 0; ch < 2; ch++)
            for (int i = 0; i < 16; i++)
                beat[2 * s + ch][i] = b->pred[c][ch][4 * (s / columns) + (i >> 2)][4 * (s % columns) + (i & 3)];
}

void cpe_region_eval(const cpe_region *region, const cpe_params *p, int ctu, int index, cpe_region_out *out)
{
    int records = 0;
    int beats = 0;

    out->ctu = ctu;
    out->index = index;
    out->region = *region;
    for (int pass = 0; pass < 4; pass++) {
        for (int block = 0; block < cpe_pass_blocks(pass); block++) {
            cpe_block *b = &out->blocks[cpe_block_number(pass, block)];

            cpe_block_eval(region, p, pass, block, b);
            for (int rank = 0; rank < 4; rank++)
                out->record[records++] = cpe_record(b, rank, pass, block, index, ctu);
            cpe_pred_beats(b, &out->pred[beats]);
            beats += 2 * b->g.w * b->g.h / 16;
        }
    }
}

void cpe_row_start(cpe_row *row, int ctu_count, int row_next, const uint64_t *north, int north_words)
{
    memset(row, 0, sizeof *row);
    row->ctu_count = (ctu_count & 0xff) ? (ctu_count & 0xff) : 1;
    row->first_row = row_next & 1;
    row->last_row = (row_next >> 1) & 1;
    row->north = north;
    row->north_words = north_words;
}

/* Neighbours of the next region of the row. Returns -1 when the north
   line of its CTU is missing. */
int cpe_row_neighbours(const cpe_row *row, int above[3][8], int left[3][8])
{
    int ry = row->index >> 2;
    int rx = row->index & 3;
    const cpe_edges *slot = row->kept[row->ctu & 1];
    const cpe_edges *previous = row->kept[(row->ctu + 1) & 1];

    /* take the above row */
    if (ry > 0) {
        memcpy(above, slot[row->index - 4].bottom, sizeof slot->bottom);
    } else if (row->first_row) {
        for (int p = 0; p < 3; p++)
            for (int i = 0; i < 8; i++)
                above[p][i] = 512;
    } else {
        int first = CPE_LINE_WORDS * row->ctu + CPE_SOUTH_WORDS * rx;

        if (!row->north || first + CPE_SOUTH_WORDS > row->north_words)
            return -1;
        for (int w = 0; w < CPE_SOUTH_WORDS; w++)
            for (int i = 0; i < 4; i++)
                above[w >> 1][4 * (w & 1) + i] = (row->north[first + w] >> (10 * i)) & 1023;
    }

    /* take the left column */
    if (rx > 0) {
        memcpy(left, slot[row->index - 1].right, sizeof slot->right);
    } else if (row->ctu > 0) {
        memcpy(left, previous[row->index + 3].right, sizeof previous->right);
    } else {
        for (int p = 0; p < 3; p++)
            for (int i = 0; i < 8; i++)
                left[p][i] = 512;
    }
    return 0;
}

int cpe_row_region(cpe_row *row, const cpe_params *p, const cpe_region_in *in, cpe_region_out *out)
{
    int above[3][8], left[3][8];
    cpe_region region;

    if (row->ctu >= row->ctu_count)
        return -1;
    if (cpe_row_neighbours(row, above, left))
        return -1;
    cpe_region_build(in, above, left, &region);
    cpe_region_eval(&region, p, row->ctu, row->index, out);

    /* keep the edges that later regions read */
    cpe_edges *kept = &row->kept[row->ctu & 1][row->index];
    for (int i = 0; i < 8; i++) {
        kept->bottom[CPE_Y][i] = region.plane[CPE_Y][7][i];
        kept->right[CPE_Y][i] = region.plane[CPE_Y][i][7];
        kept->right[CPE_CB][i] = in->nbr[0][i];
        kept->right[CPE_CR][i] = in->nbr[1][i];
        kept->bottom[CPE_CB][i] = in->nbr[2][i];
        kept->bottom[CPE_CR][i] = in->nbr[3][i];
    }

    /* send the south line from the bottom region row */
    out->south_words = 0;
    if (!row->last_row && (row->index >> 2) == 3) {
        cpe_south_words(kept->bottom[CPE_Y], kept->bottom[CPE_CB], kept->bottom[CPE_CR], out->south);
        out->south_words = CPE_SOUTH_WORDS;
    }

    /* step to the next region */
    if (++row->index == 16) {
        row->index = 0;
        row->ctu++;
    }
    return 0;
}

/* Pack four samples a word: DY row, then Cb and Cr bottom rows */
void cpe_south_words(const int dy_row[8], const int cb_row[8], const int cr_row[8], uint64_t word[CPE_SOUTH_WORDS])
{
    const int *rows[3] = {dy_row, cb_row, cr_row};

    for (int w = 0; w < CPE_SOUTH_WORDS; w++) {
        word[w] = 0;
        for (int i = 0; i < 4; i++)
            word[w] |= (uint64_t)rows[w >> 1][4 * (w & 1) + i] << (10 * i);
    }
}
