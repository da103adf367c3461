/* ---------------------------------------------------------------------------
 * test_channel.c   frame sequencing, chain length and trace records
 * ------------------------------------------------------------------------- */
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "check.h"

#define FRAMES_MAX 32

/* ----------------------------------------------------------------------------
 * Trace of one run, by frame in order of appearance
 * ------------------------------------------------------------------------- */
typedef struct {
    unsigned channel, tag;
    int      good;
    int      pairs;                /* pair records */
    int      has_fit, has_map, has_list;
    long     fit[11];              /* valid N inliers best score m11 m12 m21 m22 t1 t2 */
    long     map[13];              /* k_e, G1, G2 */
    long     list[4];              /* flags k_e count total */
    int      order_error;
} frame_record;

typedef struct {
    frame_record frame[FRAMES_MAX];
    int          count;
    int          unparsed;
} trace_record;

static int read_numbers(const char *text, long *values, int count)
{
    int used = 0;

    for (int i = 0; i < count; i++) {
        int length;

        if (sscanf(text + used, " %ld%n", &values[i], &length) != 1)
            return -1;
        used += length;
    }
    return text[used] == '\n' || text[used] == '\0' ? 0 : -1;
}

static void parse_trace(FILE *file, trace_record *trace)
{
    char line[512];

    memset(trace, 0, sizeof *trace);
    rewind(file);
    while (fgets(line, sizeof line, file)) {
        char          kind[8];
        long          head[2], values[16];
        int           length;
        frame_record *current = trace->count ? &trace->frame[trace->count - 1] : NULL;

        if (sscanf(line, "%7s %ld %ld%n", kind, &head[0], &head[1], &length) != 3) {
            trace->unparsed++;
            continue;
        }
        if (strcmp(kind, "frame") == 0) {
            if (trace->count == FRAMES_MAX || read_numbers(line + length, values, 1)) {
                trace->unparsed++;
                continue;
            }
            current          = &trace->frame[trace->count++];
            current->channel = (unsigned)head[0];
            current->tag     = (unsigned)head[1];
            current->good    = (int)values[0];
            continue;
        }
        if (!current || (unsigned)head[0] != current->channel || (unsigned)head[1] != current->tag) {
            trace->unparsed++;
            continue;
        }

        if (strcmp(kind, "pair") == 0 && read_numbers(line + length, values, 4) == 0) {
            current->order_error |= current->has_fit;
            current->pairs++;
        } else if (strcmp(kind, "fit") == 0 && read_numbers(line + length, current->fit, 11) == 0) {
            current->has_fit = 1;
        } else if (strcmp(kind, "map") == 0 && read_numbers(line + length, current->map, 13) == 0) {
            current->order_error |= !current->has_fit;
            current->has_map = 1;
        } else if (strcmp(kind, "list") == 0 && read_numbers(line + length, current->list, 4) == 0) {
            current->order_error |= !current->has_fit;
            current->has_list = 1;
        } else if (strcmp(kind, "box") == 0 && read_numbers(line + length, values, 4) == 0) {
            current->order_error |= !current->has_list;
        } else {
            trace->unparsed++;
        }
    }
}

/* ----------------------------------------------------------------------------
 * Scene: noise ground panned by a known integer step each frame
 * ------------------------------------------------------------------------- */
static const int steps[FRAMES_MAX][2] = {
    { 0, 0 }, { 1, 0 }, { 2, -1 }, { 0, 3 }, { -2, 1 }, { 3, 2 }, { -1, -2 }, { 2, 2 },
    { 1, -3 }, { 0, 1 }, { -3, 0 }, { 2, 1 }, { 1, 1 }, { -1, 2 }, { 3, -1 }, { 0, -2 },
    { 2, 0 }, { 1, 3 }, { -2, -1 }, { 1, -1 }, { 0, 2 }, { -1, 0 }, { 2, -2 }, { 1, 2 },
    { -3, 1 }, { 0, -1 }, { 2, 3 }, { 1, 0 }, { -1, 1 }, { 3, 0 }, { 0, 0 }, { 1, 1 },
};

static void pan_position(int frame, int *x, int *y)
{
    *x = 0;
    *y = 0;
    for (int j = 1; j <= frame; j++) {
        *x += steps[j][0];
        *y += steps[j][1];
    }
}

/* expected chain length and distance after each frame, by direct counting */
typedef struct {
    int fit_valid, chain, distance;
} expectation;

/* The matcher's parabola moves each pair of noise ground by up to a few
 * 1/16 px, so a fit is the step to within 2/256 px, and a map must equal the
 * sum of the recorded fits it spans. */
static int check_frame(const mtd_variant *v, const trace_record *trace, int frame,
                       const expectation *want, int pairs_formed)
{
    const frame_record *record = &trace->frame[frame];
    int failed = 0;
    int flags  = (want->fit_valid ? MTD_FLAG_FIT_VALID : 0) | (want->distance ? MTD_FLAG_SEGMENTED : 0);

    if (!record->has_fit || !record->has_list || record->order_error)
        return check_fail("frame %d: fit %d list %d order error %d", frame, record->has_fit,
                          record->has_list, record->order_error);

    /* pairs and fit */
    if (!pairs_formed) {
        static const long none[11] = { 0, 0, 0, -1, 0, 0, 0, 0, 0, 0, 0 };

        if (record->pairs != 0 || memcmp(record->fit, none, sizeof none) != 0)
            failed |= check_fail("frame %d: %d pair records, fit %ld %ld %ld %ld, want none", frame,
                                 record->pairs, record->fit[0], record->fit[1], record->fit[2], record->fit[3]);
    } else {
        int tiles = v->tiles_x * v->tiles_y;

        if (record->pairs != tiles || record->fit[1] != tiles)
            failed |= check_fail("frame %d: %d pair records, N %ld, want %d", frame, record->pairs,
                                 record->fit[1], tiles);
        if (record->fit[5] || record->fit[6] || record->fit[7] || record->fit[8]
            || labs(record->fit[9] + 256L * steps[frame][0]) > 2 || labs(record->fit[10] + 256L * steps[frame][1]) > 2)
            failed |= check_fail("frame %d: motion %ld %ld %ld %ld %ld %ld, want translation %d %d", frame,
                                 record->fit[5], record->fit[6], record->fit[7], record->fit[8],
                                 record->fit[9], record->fit[10], -256 * steps[frame][0], -256 * steps[frame][1]);
    }
    if (record->fit[0] != want->fit_valid)
        failed |= check_fail("frame %d: fit valid %ld, want %d", frame, record->fit[0], want->fit_valid);

    /* list */
    if (record->list[0] != flags || record->list[1] != want->distance)
        failed |= check_fail("frame %d: list flags %ld k_e %ld, want %d %d", frame, record->list[0],
                             record->list[1], flags, want->distance);

    /* maps: sums of the recorded fits of the last k_e and 2 k_e frames */
    if (record->has_map != (want->distance > 0))
        failed |= check_fail("frame %d: map record %d, want %d", frame, record->has_map, want->distance > 0);
    if (record->has_map) {
        long sum[2][2] = { { 0, 0 }, { 0, 0 } };

        for (int n = 0; n < 2 * want->distance; n++)
            for (int axis = 0; axis < 2; axis++) {
                long t = trace->frame[frame - n].fit[9 + axis];

                if (n < want->distance)
                    sum[0][axis] += t;
                sum[1][axis] += t;
            }
        if (record->map[0] != want->distance)
            failed |= check_fail("frame %d: map k_e %ld, want %d", frame, record->map[0], want->distance);
        for (int g = 0; g < 2; g++) {
            const long *map = &record->map[1 + 6 * g];

            if (map[0] || map[1] || map[2] || map[3] || map[4] != sum[g][0] || map[5] != sum[g][1])
                failed |= check_fail("frame %d: G%d %ld %ld %ld %ld %ld %ld, want translation %ld %ld", frame,
                                     g + 1, map[0], map[1], map[2], map[3], map[4], map[5], sum[g][0], sum[g][1]);
        }
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Runs a sequence. good[j] = 0 makes frame j bad; pairs_min[j] sets
 * fit_pairs_min for frame j alone.
 * ------------------------------------------------------------------------- */
static int run_sequence(unsigned channel, int frames, const int *good, const int *pairs_min,
                        int seg_distance, const char *name)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_channel  *state;
    mtd_frame     frame;
    trace_record  trace;
    FILE         *file = tmpfile();
    int           failed = 0, chain = 0, templates = 0;

    mtd_variant_init(&v, 'B');
    mtd_registers_default(&regs);
    regs.seg_distance = (uint32_t)seg_distance;
    state = mtd_channel_create(&v, channel);
    frame = check_frame_alloc(v.width, v.height);
    if (!file || !state)
        return check_fail("%s: no trace file or channel", name);

    for (int j = 0; j < frames; j++) {
        int x, y;

        pan_position(j, &x, &y);
        check_fill_noise(&frame, 1000 + channel, x, y);
        regs.fit_pairs_min = pairs_min ? (uint32_t)pairs_min[j] : 16;
        if (mtd_channel_frame(state, &regs, &frame, good[j], file) != (unsigned)j)
            failed |= check_fail("%s: frame %d used another tag", name, j);
    }
    parse_trace(file, &trace);
    fclose(file);

    if (trace.unparsed || trace.count != frames)
        failed |= check_fail("%s: %d frame records of %d, %d unparsed lines", name, trace.count, frames,
                             trace.unparsed);

    for (int j = 0; j < trace.count && j < frames; j++) {
        const frame_record *record = &trace.frame[j];
        expectation want;
        int         pairs_formed = templates;

        if (record->channel != channel || record->tag != (unsigned)j || record->good != good[j])
            failed |= check_fail("%s: frame %d record ch %u tag %u good %d", name, j, record->channel,
                                 record->tag, record->good);
        if (!good[j]) {
            if (record->pairs || record->has_fit || record->has_map || record->has_list)
                failed |= check_fail("%s: bad frame %d wrote more than its frame record", name, j);
            chain     = 0;
            templates = 0;
            continue;
        }

        want.fit_valid = pairs_formed && (pairs_min ? pairs_min[j] : 16) <= v.tiles_x * v.tiles_y;
        chain          = want.fit_valid ? (chain < 8 ? chain + 1 : 8) : 0;
        want.chain     = chain;
        want.distance  = chain / 2 < seg_distance ? chain / 2 : seg_distance;
        templates      = 1;

        if (check_frame(&v, &trace, j, &want, pairs_formed)) {
            check_fail("%s: frame %d above", name, j);
            failed = 1;
        }
    }

    check_frame_free(&frame);
    mtd_channel_free(state);
    return failed;
}

/* ----------------------------------------------------------------------------
 * Cases
 * ------------------------------------------------------------------------- */
static int distance_growth(void)
{
    int good[18];

    for (int j = 0; j < 18; j++)
        good[j] = 1;
    return run_sequence(0, 18, good, NULL, 4, "growth to k = 4");
}

static int invalid_fit_in_middle(void)
{
    int good[18], pairs_min[18];

    for (int j = 0; j < 18; j++) {
        good[j]      = 1;
        pairs_min[j] = j == 9 ? 2000 : 16;
    }
    return run_sequence(1, 18, good, pairs_min, 4, "invalid fit at frame 9");
}

static int bad_frame_breaks_chain(void)
{
    int good[14];

    for (int j = 0; j < 14; j++)
        good[j] = j != 4;
    return run_sequence(1, 14, good, NULL, 2, "bad frame 4");
}

static int two_bad_frames(void)
{
    int good[12] = { 1, 1, 1, 0, 0, 1, 1, 0, 1, 1, 1, 1 };

    return run_sequence(0, 12, good, NULL, 1, "bad frames 3, 4 and 7");
}

/* ----------------------------------------------------------------------------
 * Tags wrap at 2^16 and the references follow them
 * ------------------------------------------------------------------------- */
static int tag_wrap(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_channel  *state;
    mtd_frame     frame;
    trace_record  trace;
    FILE         *file = tmpfile();
    int           failed = 0;
    static const unsigned tags[7]     = { 65534, 65535, 0, 1, 2, 3, 4 };
    static const int      distance[7] = { 0, 0, 1, 1, 2, 2, 2 };

    mtd_variant_init(&v, 'B');
    mtd_registers_default(&regs);
    regs.seg_distance = 2;
    state = mtd_channel_create(&v, 0);
    frame = check_frame_alloc(v.width, v.height);
    if (!file || !state)
        return check_fail("no trace file or channel");

    for (unsigned j = 0; j < 65534; j++)
        if (mtd_channel_frame(state, &regs, &frame, 0, NULL) != j)
            return check_fail("bad frame %u used another tag", j);

    for (int j = 0; j < 7; j++) {
        int x, y;

        pan_position(j, &x, &y);
        check_fill_noise(&frame, 77, x, y);
        if (mtd_channel_frame(state, &regs, &frame, 1, file) != tags[j])
            failed |= check_fail("frame %d: tag is not %u", j, tags[j]);
    }
    parse_trace(file, &trace);
    fclose(file);

    if (trace.count != 7 || trace.unparsed)
        failed |= check_fail("%d frame records, %d unparsed", trace.count, trace.unparsed);
    for (int j = 0; j < trace.count; j++) {
        const frame_record *record = &trace.frame[j];

        if (record->tag != tags[j] || record->list[1] != distance[j] || record->fit[0] != (j > 0))
            failed |= check_fail("frame %d: tag %u k_e %ld valid %ld, want %u %d %d", j, record->tag,
                                 record->list[1], record->fit[0], tags[j], distance[j], j > 0);
        if (j == 6) {
            long sum[2] = { 0, 0 };

            for (int n = 0; n < 4; n++) {
                sum[0] += trace.frame[6 - n].fit[9];
                sum[1] += trace.frame[6 - n].fit[10];
            }
            if (record->map[11] != sum[0] || record->map[12] != sum[1])
                failed |= check_fail("tag 4: G2 t %ld %ld, want %ld %ld, the sum of tags 1 to 4",
                                     record->map[11], record->map[12], sum[0], sum[1]);
        }
    }

    check_frame_free(&frame);
    mtd_channel_free(state);
    return failed;
}

/* ----------------------------------------------------------------------------
 * A run of bad frames never takes the slot of the newest good frame
 * ------------------------------------------------------------------------- */
static int guarded_slot(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_channel  *state;
    mtd_frame     frame;
    trace_record  trace;
    FILE         *file = tmpfile();
    int           failed = 0;
    static const unsigned tags[6]     = { 18, 19, 20, 21, 22, 23 };
    static const int      distance[6] = { 0, 0, 1, 1, 2, 2 };

    mtd_variant_init(&v, 'B');
    mtd_registers_default(&regs);
    regs.seg_distance = 2;
    state = mtd_channel_create(&v, 0);
    frame = check_frame_alloc(v.width, v.height);
    if (!file || !state)
        return check_fail("no trace file or channel");

    check_fill_noise(&frame, 9, 0, 0);
    for (unsigned j = 0; j < 2; j++)
        if (mtd_channel_frame(state, &regs, &frame, 1, NULL) != j)
            failed |= check_fail("good frame %u used another tag", j);

    /* tag 17 would name slot 1, which holds good tag 1 */
    for (unsigned j = 2; j < 17; j++)
        if (mtd_channel_frame(state, &regs, &frame, 0, NULL) != j)
            failed |= check_fail("bad frame %u used another tag", j);

    for (int j = 0; j < 6; j++) {
        int x, y;

        pan_position(j, &x, &y);
        check_fill_noise(&frame, 77, x, y);
        if (mtd_channel_frame(state, &regs, &frame, 1, file) != tags[j])
            failed |= check_fail("frame %d after the run: tag is not %u", j, tags[j]);
    }
    parse_trace(file, &trace);
    fclose(file);

    if (trace.count != 6 || trace.unparsed)
        failed |= check_fail("%d frame records, %d unparsed", trace.count, trace.unparsed);
    for (int j = 0; j < trace.count; j++) {
        const frame_record *record = &trace.frame[j];

        if (record->tag != tags[j] || record->list[1] != distance[j] || record->fit[0] != (j > 0))
            failed |= check_fail("frame %d: tag %u k_e %ld valid %ld, want %u %d %d", j, record->tag,
                                 record->list[1], record->fit[0], tags[j], distance[j], j > 0);
    }

    /* tags 24 to 38, then 39 would name slot 7 of good tag 23 */
    for (unsigned j = 24; j < 39; j++)
        if (mtd_channel_frame(state, &regs, &frame, 0, NULL) != j)
            failed |= check_fail("bad frame %u used another tag", j);
    if (mtd_channel_frame(state, &regs, &frame, 1, NULL) != 40)
        failed |= check_fail("good frame after the second run is not tag 40");

    check_frame_free(&frame);
    mtd_channel_free(state);
    return failed;
}

/* ----------------------------------------------------------------------------
 * Zoom of 1.8 percent a frame: four composed fits leave the warp envelope
 * ------------------------------------------------------------------------- */
static int envelope(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_channel  *state;
    mtd_frame     frame;
    trace_record  trace;
    FILE         *file = tmpfile();
    const double  zoom = 1.018;
    int           failed = 0;

    mtd_variant_init(&v, 'B');
    mtd_registers_default(&regs);
    regs.seg_distance = 2;
    state = mtd_channel_create(&v, 0);
    frame = check_frame_alloc(v.width, v.height);
    if (!file || !state)
        return check_fail("no trace file or channel");

    for (int j = 0; j < 7; j++) {
        double scale = pow(zoom, j);

        for (int y = 0; y < v.height; y++)
            for (int x = 0; x < v.width; x++) {
                double value = check_smooth(31, (x - v.width / 2) / scale, (y - v.height / 2) / scale);

                frame.pixels[(size_t)y * v.width + x] = (uint8_t)floor(value + 0.5);
            }
        mtd_channel_frame(state, &regs, &frame, 1, file);
    }
    parse_trace(file, &trace);
    fclose(file);
    if (trace.count != 7 || trace.unparsed)
        return check_fail("%d frame records, %d unparsed", trace.count, trace.unparsed);

    for (int j = 1; j < 7; j++) {
        const frame_record *record = &trace.frame[j];
        int    distance = j / 2 < 2 ? j / 2 : 2;
        int    outside  = 0;
        int    flags;

        if (record->fit[0] != 1)
            failed |= check_fail("frame %d: fit invalid", j);

        /* envelope by direct composition of the recorded diagonal fits */
        if (distance > 0) {
            double scale[2] = { 1, 1 }, cross = 0;

            for (int n = 0; n < 2 * distance; n++) {
                const long *fit = trace.frame[j - n].fit;

                scale[0] *= 1 + fit[5] / 65536.0;
                scale[1] *= 1 + fit[8] / 65536.0;
                cross    += fabs((double)fit[6]) + fabs((double)fit[7]);
                if (n == distance - 1 || n == 2 * distance - 1)
                    outside |= fabs(scale[0] - 1) * 65536 > 4096 || fabs(scale[1] - 1) * 65536 > 4096;
            }
            if (cross > 64 || fabs(fabs(scale[0] - 1) * 65536 - 4096) < 8)
                failed |= check_fail("frame %d: fits too far from a pure zoom to decide directly", j);
        }
        flags = MTD_FLAG_FIT_VALID | (distance == 0 ? 0 : outside ? MTD_FLAG_OUT_OF_ENVELOPE : MTD_FLAG_SEGMENTED);

        printf("    frame %d: m11 %ld, k_e %ld, flags 0x%02lx\n", j, record->fit[5], record->list[1], record->list[0]);
        if (record->list[0] != flags || record->list[1] != distance || record->has_map != (distance > 0 ? 1 : 0)
            || (outside && record->list[2] != 0))
            failed |= check_fail("frame %d: flags 0x%02lx k_e %ld map %d boxes %ld, want 0x%02x %d %d 0", j,
                                 record->list[0], record->list[1], record->has_map, record->list[2],
                                 flags, distance, distance > 0);
        if (j >= 4 && !outside)
            failed |= check_fail("frame %d: four fits stay inside the envelope, case not exercised", j);
    }

    check_frame_free(&frame);
    mtd_channel_free(state);
    return failed;
}

/* ----------------------------------------------------------------------------
 * Reset restarts tags, templates and chain
 * ------------------------------------------------------------------------- */
static int reset(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_channel  *state;
    mtd_frame     frame;
    trace_record  trace;
    FILE         *file = tmpfile();
    int           failed = 0;

    mtd_variant_init(&v, 'B');
    mtd_registers_default(&regs);
    state = mtd_channel_create(&v, 1);
    frame = check_frame_alloc(v.width, v.height);
    if (!file || !state)
        return check_fail("no trace file or channel");

    check_fill_noise(&frame, 5, 0, 0);
    for (int j = 0; j < 4; j++)
        mtd_channel_frame(state, &regs, &frame, 1, NULL);
    mtd_channel_reset(state);
    if (mtd_channel_frame(state, &regs, &frame, 1, file) != 0)
        failed |= check_fail("first frame after reset is not tag 0");
    mtd_channel_frame(state, &regs, &frame, 1, file);
    parse_trace(file, &trace);
    fclose(file);

    if (trace.count != 2 || trace.frame[0].pairs != 0 || trace.frame[0].fit[3] != -1)
        failed |= check_fail("frame after reset formed pairs");
    if (trace.count == 2 && (trace.frame[1].fit[0] != 1 || trace.frame[1].list[1] != 0))
        failed |= check_fail("second frame after reset: valid %ld k_e %ld, want 1 0",
                             trace.frame[1].fit[0], trace.frame[1].list[1]);

    check_frame_free(&frame);
    mtd_channel_free(state);
    return failed;
}

int main(void)
{
    static const check_case cases[] = {
        { "channel_distance_growth",        distance_growth },
        { "channel_invalid_fit_in_middle",  invalid_fit_in_middle },
        { "channel_bad_frame_breaks_chain", bad_frame_breaks_chain },
        { "channel_two_bad_frames",         two_bad_frames },
        { "channel_tag_wrap",               tag_wrap },
        { "channel_guarded_slot",           guarded_slot },
        { "channel_envelope",               envelope },
        { "channel_reset",                  reset },
    };

    return check_main(cases, CHECK_COUNT(cases));
}
