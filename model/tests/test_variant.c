/* ---------------------------------------------------------------------------
 * test_variant.c   variant geometry and register write rules
 * ------------------------------------------------------------------------- */
#define _POSIX_C_SOURCE 200809L

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>

#include "check.h"

/* ----------------------------------------------------------------------------
 * Geometry table of the specification, typed in
 * ------------------------------------------------------------------------- */
static int geometry(void)
{
    static const struct {
        char name;
        int  channels, width, height, range, pitch, tiles_x, tiles_y, origin_x, origin_y, lanes, labels;
    } table[] = {
        { 'A', 1, 1920, 1080, 16, 43, 44, 25, 14, 2, 8, 512 },
        { 'B', 2, 1280, 720, 12, 35, 36, 20, 10, 10, 3, 384 },
        { 'W', 2, 1280, 720, 13, 37, 34, 19, 11, 8, 3, 384 },
    };
    int failed = 0;

    for (unsigned c = 0; c < sizeof table / sizeof table[0]; c++) {
        mtd_variant v;

        if (mtd_variant_init(&v, table[c].name)) {
            failed |= check_fail("variant %c refused", table[c].name);
            continue;
        }
        if (v.channels != table[c].channels || v.width != table[c].width || v.height != table[c].height
            || v.range != table[c].range || v.pitch != table[c].pitch || v.tiles_x != table[c].tiles_x
            || v.tiles_y != table[c].tiles_y || v.origin_x != table[c].origin_x
            || v.origin_y != table[c].origin_y || v.lanes != table[c].lanes
            || v.label_entries != table[c].labels)
            failed |= check_fail("variant %c: %d ch %dx%d R %d P %d %dx%d tiles at %d,%d K %d L %d",
                                 table[c].name, v.channels, v.width, v.height, v.range, v.pitch,
                                 v.tiles_x, v.tiles_y, v.origin_x, v.origin_y, v.lanes, v.label_entries);
    }
    {
        mtd_variant v;

        if (mtd_variant_init(&v, 'C') == 0 || mtd_variant_init(&v, 'a') == 0)
            failed |= check_fail("unknown variant accepted");
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Defaults and write rules of the register map
 * ------------------------------------------------------------------------- */
static int defaults(void)
{
    mtd_registers regs;

    mtd_registers_default(&regs);
    if (regs.texture_min != 800 || regs.uniqueness != 13 || regs.fit_seed != 0x5EED1234u
        || regs.fit_hypotheses != 1024 || regs.fit_area_min != 40 || regs.fit_inlier_threshold != 16
        || regs.fit_pairs_min != 16 || regs.fit_inliers_min != 12 || regs.seg_distance != 3
        || regs.seg_threshold != 18 || regs.median_window != 3 || regs.median_votes != 5
        || regs.dilate_window != 11 || regs.seg_box_min != 10)
        return check_fail("a default differs from the register map");
    return 0;
}

static int write_rules(void)
{
    static const struct {
        const char *name, *value;
        uint32_t    stored;
    } writes[] = {
        { "texture_min",          "0x12345",    0x2345 },
        { "uniqueness",           "17",         16 },
        { "uniqueness",           "0",          0 },
        { "fit_seed",             "0xFFFFFFFF", 0xFFFFFFFFu },
        { "fit_hypotheses",       "5",          1024 },
        { "fit_hypotheses",       "70000",      4096 },
        { "fit_hypotheses",       "2048",       2048 },
        { "fit_inlier_threshold", "300",        44 },
        { "fit_pairs_min",        "2049",       1 },
        { "fit_inliers_min",      "2047",       2047 },
        { "seg_distance",         "0",          1 },
        { "seg_distance",         "9",          4 },
        { "seg_threshold",        "256",        0 },
        { "median_window",        "0",          3 },
        { "median_window",        "4",          5 },
        { "median_window",        "6",          7 },
        { "median_window",        "200",        7 },
        { "dilate_window",        "5",          5 },
        { "dilate_window",        "8",          9 },
        { "dilate_window",        "200",        11 },
        { "median_votes",         "0",          1 },
        { "median_votes",         "50",         49 },
        { "seg_box_min",          "0x800",      0 },
    };
    int failed = 0;

    for (unsigned c = 0; c < sizeof writes / sizeof writes[0]; c++) {
        mtd_registers regs;
        const char   *reason;
        uint32_t      stored = 0;

        mtd_registers_default(&regs);
        reason = mtd_registers_set(&regs, writes[c].name, writes[c].value);
        if (reason) {
            failed |= check_fail("%s = %s refused: %s", writes[c].name, writes[c].value, reason);
            continue;
        }
#define FIELD(field) if (strcmp(writes[c].name, #field) == 0) stored = regs.field;
        FIELD(texture_min) FIELD(uniqueness) FIELD(fit_seed) FIELD(fit_hypotheses)
        FIELD(fit_inlier_threshold) FIELD(fit_pairs_min) FIELD(fit_inliers_min) FIELD(seg_distance)
        FIELD(seg_threshold) FIELD(median_window) FIELD(median_votes) FIELD(dilate_window)
        FIELD(seg_box_min)
#undef FIELD
        if (stored != writes[c].stored)
            failed |= check_fail("%s = %s stored %u, want %u", writes[c].name, writes[c].value,
                                 stored, writes[c].stored);
    }
    return failed;
}

static int refused_writes(void)
{
    static const char *bad[][2] = {
        { "no_such_register", "1" }, { "texture_min", "" }, { "texture_min", "12a" },
        { "texture_min", "-1" }, { "fit_seed", "0x100000000" }, { "fit_seed", "0x" },
    };
    int failed = 0;

    for (unsigned c = 0; c < sizeof bad / sizeof bad[0]; c++) {
        mtd_registers regs, before;

        mtd_registers_default(&regs);
        before = regs;
        if (!mtd_registers_set(&regs, bad[c][0], bad[c][1]))
            failed |= check_fail("%s = '%s' accepted", bad[c][0], bad[c][1]);
        if (memcmp(&regs, &before, sizeof regs) != 0)
            failed |= check_fail("%s = '%s' changed the registers", bad[c][0], bad[c][1]);
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Register file
 * ------------------------------------------------------------------------- */
static int load_file(const char *text, mtd_registers *regs)
{
    char  path[] = "/tmp/mtd_registers_XXXXXX";
    int   descriptor = mkstemp(path);
    FILE *file;
    int   status;

    if (descriptor < 0 || !(file = fdopen(descriptor, "w")))
        return -2;
    fputs(text, file);
    fclose(file);
    status = mtd_registers_load(regs, path);
    unlink(path);
    return status;
}

static int register_file(void)
{
    mtd_registers regs;
    int failed = 0, status;

    mtd_registers_default(&regs);
    status = load_file("# tuning\n\nseg_distance 3   # k\n  texture_min\t0x400\n", &regs);
    if (status != 0 || regs.seg_distance != 3 || regs.texture_min != 1024)
        failed |= check_fail("good file: status %d k %u texture %u", status, regs.seg_distance, regs.texture_min);

    fprintf(stderr, "(two refused register lines expected below)\n");
    mtd_registers_default(&regs);
    if (load_file("seg_distance 3 4\n", &regs) != -1)
        failed |= check_fail("three fields accepted");
    if (load_file("seg_distanse 3\n", &regs) != -1)
        failed |= check_fail("misspelt name accepted");
    if (mtd_registers_load(&regs, "/nonexistent/registers") != -1)
        failed |= check_fail("missing file accepted");
    return failed;
}

int main(void)
{
    static const check_case cases[] = {
        { "variant_geometry",        geometry },
        { "registers_defaults",      defaults },
        { "registers_write_rules",   write_rules },
        { "registers_refused",       refused_writes },
        { "registers_file",          register_file },
    };

    return check_main(cases, CHECK_COUNT(cases));
}
