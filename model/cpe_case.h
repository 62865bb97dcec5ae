/* Case files of the testbench */

#ifndef CPE_CASE_H
#define CPE_CASE_H

#include <stdint.h>
#include "cpe_model.h"

#define CPE_CASE_REGIONS 32
#define CPE_CASE_LINE_WORDS (2 * 255 * CPE_LINE_WORDS)

/* cfg.hex words */
enum {
    CFG_LAMBDA, CFG_RATE_LO, CFG_RATE_HI, CFG_CTU_COUNT, CFG_ROW_NEXT, CFG_REGIONS,
    CFG_NORTH_WORDS, CFG_SOUTH_WORDS, CFG_ROW_NEXT_SECOND, CFG_FLAGS, CFG_WORDS = 16
};

#define CFG_FLAG_JUST_IN_TIME 1

typedef struct {
    uint32_t cfg[CFG_WORDS];
    cpe_region_in in[CPE_CASE_REGIONS];
    uint64_t north[CPE_CASE_LINE_WORDS];
    uint64_t record[CPE_CASE_REGIONS * CPE_RECORDS];
    int pred[CPE_CASE_REGIONS * CPE_PRED_BEATS][16];
    uint64_t south[CPE_CASE_LINE_WORDS];
} cpe_case;

int cpe_case_ctu_count(const cpe_case *c);
int cpe_case_run(cpe_case *c, cpe_region_out *outs);
int cpe_case_write(const cpe_case *c, const char *dir);
int cpe_case_read(cpe_case *c, const char *dir);
int cpe_case_compare(const cpe_case *expected, const cpe_case *actual);

#endif
