/* ---------------------------------------------------------------------------
 * test_sampler.c   seeded xorshift sampler and index mapping
 * ------------------------------------------------------------------------- */
#include <stdio.h>

#include "check.h"

static int expect_word(const char *what, uint32_t got, uint32_t want)
{
    if (got == want)
        return 0;
    return check_fail("%s: got 0x%08X, want 0x%08X", what, got, want);
}

/* ----------------------------------------------------------------------------
 * Seed mixing
 * ------------------------------------------------------------------------- */
static int seed_zero_is_never_zero(void)
{
    int failed = 0;

    failed |= expect_word("seed 0 tag 0 ch 0", mtd_sampler_seed(0, 0, 0), 0x9E3779B9u);
    failed |= expect_word("seed 0 tag 0 ch 1", mtd_sampler_seed(0, 0, 1), 0x00000100u);
    failed |= expect_word("seed 0 tag 1 ch 0", mtd_sampler_seed(0, 1, 0), 0x00010000u);
    failed |= expect_word("seed 0 tag 1 ch 1", mtd_sampler_seed(0, 1, 1), 0x00010100u);
    return failed;
}

static int seed_mixes_to_zero(void)
{
    /* seed cancels tag 1 and channel 1 exactly */
    return expect_word("seed 0x00010100 tag 1 ch 1", mtd_sampler_seed(0x00010100u, 1, 1), 0x9E3779B9u);
}

static int seed_mixing_fields(void)
{
    int failed = 0;

    failed |= expect_word("default seed tag 0x1234 ch 1", mtd_sampler_seed(0x5EED1234u, 0x1234, 1), 0x4CD91334u);
    failed |= expect_word("seed 0 tag 0xFFFF ch 0", mtd_sampler_seed(0, 0xFFFF, 0), 0xFFFF0000u);
    return failed;
}

/* ----------------------------------------------------------------------------
 * One step, worked by hand
 * ------------------------------------------------------------------------- */
static int single_steps(void)
{
    int failed = 0;

    /* 1 -> 0x2001 -> 0x2001 -> 0x2001 ^ 0x40020 */
    failed |= expect_word("step 1", mtd_sampler_step(1), 0x00042021u);

    /* 0x80000000 -> unchanged -> ^ 0x4000 -> ^ 0x80000; a sign-extending
     * right shift would give a different word */
    failed |= expect_word("step 0x80000000", mtd_sampler_step(0x80000000u), 0x80084000u);
    return failed;
}

/* ----------------------------------------------------------------------------
 * First outputs after the eight discarded steps
 * ------------------------------------------------------------------------- */
static int first_outputs(void)
{
    static const struct {
        unsigned tag, channel;
        uint32_t output[3];
        int      index[3];             /* for N = 1100 */
    } expected[] = {
        { 0, 0, { 0xA8C5EE39u, 0xB55A53B8u, 0x1A88A9EEu }, { 725, 779, 114 } },
        { 0, 1, { 0x1E94BDCFu, 0xAC8E3279u, 0x32E5C439u }, { 131, 741, 218 } },
        { 1, 0, { 0x364F340Cu, 0xC915510Bu, 0x05B412B1u }, { 233, 864, 24 } },
        { 1, 1, { 0x28DB89C3u, 0x659B6372u, 0x3751D688u }, { 175, 436, 237 } },
    };
    int failed = 0;

    for (unsigned c = 0; c < sizeof expected / sizeof expected[0]; c++) {
        uint32_t state = mtd_sampler_seed(0, expected[c].tag, expected[c].channel);
        char     what[64];

        if (state == 0)
            failed |= check_fail("tag %u ch %u: zero state", expected[c].tag, expected[c].channel);
        for (int i = 0; i < 8; i++)
            state = mtd_sampler_step(state);
        for (int k = 0; k < 3; k++) {
            state = mtd_sampler_step(state);
            snprintf(what, sizeof what, "tag %u ch %u output %d", expected[c].tag, expected[c].channel, k);
            failed |= expect_word(what, state, expected[c].output[k]);
            if (mtd_sampler_index(state, 1100) != expected[c].index[k])
                failed |= check_fail("%s: index %d, want %d", what, mtd_sampler_index(state, 1100),
                                     expected[c].index[k]);
        }
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Index mapping (z N) >> 32
 * ------------------------------------------------------------------------- */
static int index_mapping(void)
{
    static const struct {
        uint32_t state;
        int      count, index;
    } expected[] = {
        { 0x00000000u, 1100, 0 },
        { 0xFFFFFFFFu, 1100, 1099 },
        { 0x80000000u, 1100, 550 },
        { 0x40000000u, 3, 0 },
        { 0x55555556u, 3, 1 },
        { 0xAAAAAAABu, 3, 2 },
        { 0xFFFFFFFFu, 1, 0 },
        { 0x12345678u, 0, 0 },
    };
    int failed = 0;

    for (unsigned c = 0; c < sizeof expected / sizeof expected[0]; c++) {
        int got = mtd_sampler_index(expected[c].state, expected[c].count);

        if (got != expected[c].index)
            failed |= check_fail("z 0x%08X N %d: index %d, want %d", expected[c].state,
                                 expected[c].count, got, expected[c].index);
    }
    return failed;
}

int main(void)
{
    static const check_case cases[] = {
        { "sampler_seed_zero_is_never_zero", seed_zero_is_never_zero },
        { "sampler_seed_mixes_to_zero",      seed_mixes_to_zero },
        { "sampler_seed_mixing_fields",      seed_mixing_fields },
        { "sampler_single_steps",            single_steps },
        { "sampler_first_outputs",           first_outputs },
        { "sampler_index_mapping",           index_mapping },
    };

    return check_main(cases, CHECK_COUNT(cases));
}
