/* ---------------------------------------------------------------------------
 * test_segmenter.c   segmenter model against direct computation
 * ------------------------------------------------------------------------- */
#include <stdarg.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#include "mtd_model.h"
#include "segmenter.h"

#define MOVER_SIZE  12

static int      check_failures;
static char     check_message[512];
static uint32_t random_state = 0x1234567u;

/* ----------------------------------------------------------------------------
 * Harness
 * ------------------------------------------------------------------------- */
static void check(int condition, const char *format, ...)
{
    va_list args;

    if (condition)
        return;
    if (check_failures == 0) {
        va_start(args, format);
        vsnprintf(check_message, sizeof check_message, format, args);
        va_end(args);
    }
    check_failures++;
}

static uint32_t random_next(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
}

static int random_below(int limit)
{
    return (int)(random_next() % (uint32_t)limit);
}

static uint32_t hash2(int x, int y)
{
    uint32_t h = (uint32_t)x * 0x8da6b343u ^ (uint32_t)y * 0xd8163841u;

    h ^= h >> 13;
    h *= 0x5bd1e995u;
    h ^= h >> 15;
    return h;
}

static void *zeroed(size_t size)
{
    void *memory = calloc(size ? size : 1, 1);

    if (!memory) {
        fprintf(stderr, "test: out of memory\n");
        exit(2);
    }
    return memory;
}

static mtd_frame frame_new(int width, int height)
{
    mtd_frame frame = { width, height, zeroed((size_t)width * height) };

    return frame;
}

static mtd_variant variant_small(int width, int height, int labels)
{
    mtd_variant variant;

    memset(&variant, 0, sizeof variant);
    variant.name          = 'T';
    variant.channels      = 1;
    variant.width         = width;
    variant.height        = height;
    variant.label_entries = labels;
    return variant;
}

static mtd_variant variant_named(char name)
{
    mtd_variant variant;

    memset(&variant, 0, sizeof variant);
    if (mtd_variant_init(&variant, name) != 0) {
        check(0, "mtd_variant_init('%c') failed", name);
        variant.width         = 1;
        variant.height        = 1;
        variant.label_entries = 1;
    }
    return variant;
}

static mtd_affine translation(int dx256, int dy256)
{
    mtd_affine map = { 0, 0, 0, 0, dx256, dy256 };

    return map;
}

/* ----------------------------------------------------------------------------
 * Direct warp, change and window vote
 * ------------------------------------------------------------------------- */
static long long floor_div(long long a, long long b)
{
    long long q = a / b;

    if (a % b != 0 && a < 0)
        q--;
    return q;
}

static int direct_warp(const mtd_frame *reference, const mtd_affine *map, int x, int y, int *value)
{
    int       width  = reference->width;
    int       height = reference->height;
    long long X      = x - width / 2;
    long long Y      = y - height / 2;
    long long U      = 256 * X + floor_div((long long)map->m11 * X + (long long)map->m12 * Y, 256) + map->t1;
    long long V      = 256 * Y + floor_div((long long)map->m21 * X + (long long)map->m22 * Y, 256) + map->t2;
    long long u0     = floor_div(U, 256) + width / 2;
    long long v0     = floor_div(V, 256) + height / 2;
    int       fu     = (int)((U - 256 * floor_div(U, 256)) / 16);
    int       fv     = (int)((V - 256 * floor_div(V, 256)) / 16);
    int       a, b, c, d;

    *value = 0;
    if (u0 < 0 || u0 + 1 >= width || v0 < 0 || v0 + 1 >= height)
        return 0;

    a = reference->pixels[v0 * width + u0];
    b = reference->pixels[v0 * width + u0 + 1];
    c = reference->pixels[(v0 + 1) * width + u0];
    d = reference->pixels[(v0 + 1) * width + u0 + 1];
    *value = (a * (16 - fu) * (16 - fv) + b * fu * (16 - fv) +
              c * (16 - fu) * fv + d * fu * fv + 128) / 256;
    return 1;
}

static void direct_change(const mtd_frame *frame,
                          const mtd_frame *reference1, const mtd_affine *map1,
                          const mtd_frame *reference2, const mtd_affine *map2,
                          uint32_t threshold, uint8_t *change)
{
    for (int y = 0; y < frame->height; y++) {
        for (int x = 0; x < frame->width; x++) {
            int value1, value2;
            int inside1 = direct_warp(reference1, map1, x, y, &value1);
            int inside2 = direct_warp(reference2, map2, x, y, &value2);
            int pixel   = frame->pixels[y * frame->width + x];

            change[y * frame->width + x] = inside1 && inside2 &&
                abs(pixel - value1) > (int)threshold && abs(pixel - value2) > (int)threshold;
        }
    }
}

static void direct_vote(const uint8_t *input, uint8_t *output, int width, int height,
                        int window, int votes)
{
    int radius = window / 2;

    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            int count = 0;

            for (int j = -radius; j <= radius; j++)
                for (int i = -radius; i <= radius; i++)
                    if (x + i >= 0 && x + i < width && y + j >= 0 && y + j < height)
                        count += input[(y + j) * width + x + i] != 0;
            output[y * width + x] = count >= votes;
        }
    }
}

static int masks_equal(const uint8_t *got, const uint8_t *want, int width, int height, int *where)
{
    for (int i = 0; i < width * height; i++) {
        if ((got[i] != 0) != (want[i] != 0)) {
            *where = i;
            return 0;
        }
    }
    return 1;
}

/* ----------------------------------------------------------------------------
 * Flood fill
 * ------------------------------------------------------------------------- */
static int box_order(const void *left, const void *right)
{
    const mtd_box *a = left;
    const mtd_box *b = right;

    if (a->y0 != b->y0) return a->y0 < b->y0 ? -1 : 1;
    if (a->x0 != b->x0) return a->x0 < b->x0 ? -1 : 1;
    if (a->y1 != b->y1) return a->y1 < b->y1 ? -1 : 1;
    if (a->x1 != b->x1) return a->x1 < b->x1 ? -1 : 1;
    return 0;
}

/* returns the number of components, boxes must hold width * height entries */
static int flood_fill(const uint8_t *mask, int width, int height, mtd_box *boxes)
{
    uint8_t *seen  = zeroed((size_t)width * height);
    int     *stack = zeroed((size_t)width * height * sizeof(int));
    int      count = 0;

    for (int start = 0; start < width * height; start++) {
        int     depth = 0;
        mtd_box box   = { width, height, -1, -1 };

        if (!mask[start] || seen[start])
            continue;
        seen[start]    = 1;
        stack[depth++] = start;
        while (depth) {
            int index = stack[--depth];
            int x     = index % width;
            int y     = index / width;

            if (x < box.x0) box.x0 = x;
            if (x > box.x1) box.x1 = x;
            if (y < box.y0) box.y0 = y;
            if (y > box.y1) box.y1 = y;

            for (int j = -1; j <= 1; j++) {
                for (int i = -1; i <= 1; i++) {
                    int nx = x + i;
                    int ny = y + j;
                    int next;

                    if (nx < 0 || nx >= width || ny < 0 || ny >= height)
                        continue;
                    next = ny * width + nx;
                    if (mask[next] && !seen[next]) {
                        seen[next]     = 1;
                        stack[depth++] = next;
                    }
                }
            }
        }
        boxes[count++] = box;
    }

    free(seen);
    free(stack);
    return count;
}

/* ----------------------------------------------------------------------------
 * Brute-force labeller of the stated rules
 * ------------------------------------------------------------------------- */
typedef struct {
    int     used;
    int     parent;
    mtd_box box;
} rules_entry;

typedef struct {
    int start, end, label;
} rules_run;

static int rules_root(const rules_entry *table, int label)
{
    while (table[label].parent != label)
        label = table[label].parent;
    return label;
}

static int rules_runs(const uint8_t *row, int width, rules_run *runs, const int *labels)
{
    int count = 0;

    for (int x = 0; x < width; x++) {
        if (row[x] && (x == 0 || !row[x - 1])) {
            runs[count].start = x;
            runs[count].label = labels ? labels[x] : -1;
        }
        if (row[x] && (x == width - 1 || !row[x + 1]))
            runs[count++].end = x;
    }
    return count;
}

static void rules_emit(mtd_box *emitted, int *count, const mtd_box *box)
{
    emitted[*count] = *box;
    (*count)++;
}

/* emitted must hold width * height entries; returns the overflow flag */
static int rules_label(const uint8_t *mask, int width, int height, int labels,
                       mtd_box *emitted, int *emitted_count)
{
    rules_entry *table       = zeroed((size_t)labels * sizeof(rules_entry));
    rules_run   *above       = zeroed((size_t)width * sizeof(rules_run));
    rules_run   *current     = zeroed((size_t)width * sizeof(rules_run));
    int         *above_label = zeroed((size_t)width * sizeof(int));
    int          overflow    = 0;

    *emitted_count = 0;
    for (int y = 0; y < height; y++) {
        int above_count = y ? rules_runs(mask + (y - 1) * width, width, above, above_label) : 0;
        int count       = rules_runs(mask + y * width, width, current, NULL);

        for (int r = 0; r < count; r++) {
            rules_run *run  = &current[r];
            int        root = -1;

            for (int p = 0; p < above_count; p++) {
                int other;

                if (!(above[p].start <= run->end + 1 && above[p].end >= run->start - 1))
                    continue;
                if (above[p].label < 0)
                    continue;
                other = rules_root(table, above[p].label);
                if (root < 0) {
                    root = other;
                } else if (other != root) {
                    int low  = other < root ? other : root;
                    int high = other < root ? root : other;

                    table[high].parent = low;
                    if (table[high].box.x0 < table[low].box.x0) table[low].box.x0 = table[high].box.x0;
                    if (table[high].box.y0 < table[low].box.y0) table[low].box.y0 = table[high].box.y0;
                    if (table[high].box.x1 > table[low].box.x1) table[low].box.x1 = table[high].box.x1;
                    if (table[high].box.y1 > table[low].box.y1) table[low].box.y1 = table[high].box.y1;
                    root = low;
                }
            }

            if (root < 0) {
                for (int label = 0; label < labels; label++) {
                    if (!table[label].used) {
                        root               = label;
                        table[label].used   = 1;
                        table[label].parent = label;
                        table[label].box.x0 = run->start;
                        table[label].box.x1 = run->end;
                        table[label].box.y0 = y;
                        table[label].box.y1 = y;
                        break;
                    }
                }
                if (root < 0)
                    overflow = 1;
            } else {
                if (run->start < table[root].box.x0) table[root].box.x0 = run->start;
                if (run->end > table[root].box.x1)   table[root].box.x1 = run->end;
                table[root].box.y1 = y;
            }
            run->label = root;
        }

        for (int x = 0; x < width; x++)
            above_label[x] = -1;
        for (int r = 0; r < count; r++)
            for (int x = current[r].start; x <= current[r].end; x++)
                above_label[x] = current[r].label < 0 ? -1 : rules_root(table, current[r].label);

        for (int label = 0; label < labels; label++) {
            if (!table[label].used)
                continue;
            if (table[label].parent != label) {
                table[label].used = 0;
            } else if (table[label].box.y1 < y) {
                rules_emit(emitted, emitted_count, &table[label].box);
                table[label].used = 0;
            }
        }
    }

    for (int label = 0; label < labels; label++)
        if (table[label].used)
            rules_emit(emitted, emitted_count, &table[label].box);

    free(table);
    free(above);
    free(current);
    free(above_label);
    return overflow;
}

/* ----------------------------------------------------------------------------
 * Expected list
 * ------------------------------------------------------------------------- */
static void expected_axis(int *low, int *high, int radius)
{
    if (*high - *low >= 2 * radius) {
        *low  += radius;
        *high -= radius;
    } else {
        *low  = (int)floor_div(*low + *high, 2);
        *high = *low;
    }
}

static void expected_list(const mtd_box *emitted, int count, int overflow,
                          const mtd_registers *regs, mtd_list *list)
{
    int radius = (int)regs->dilate_window / 2;

    memset(list, 0, sizeof *list);
    for (int i = 0; i < count; i++) {
        mtd_box box = emitted[i];

        expected_axis(&box.x0, &box.x1, radius);
        expected_axis(&box.y0, &box.y1, radius);
        if (box.x1 - box.x0 + 1 < (int)regs->seg_box_min || box.y1 - box.y0 + 1 < (int)regs->seg_box_min)
            continue;
        if (list->total < MTD_LIST_MAX)
            list->boxes[list->total] = box;
        if (list->total < 65535)
            list->total++;
    }
    list->count = list->total < MTD_LIST_MAX ? list->total : MTD_LIST_MAX;
    list->flags = (list->total > MTD_LIST_MAX ? MTD_FLAG_TRUNCATED : 0) |
                  (overflow ? MTD_FLAG_TABLE_OVERFLOW : 0);
}

static int boxes_equal(const mtd_box *a, const mtd_box *b)
{
    return a->x0 == b->x0 && a->y0 == b->y0 && a->x1 == b->x1 && a->y1 == b->y1;
}

static void compare_lists(const mtd_list *got, const mtd_list *want, const char *what)
{
    int flags = MTD_FLAG_TRUNCATED | MTD_FLAG_TABLE_OVERFLOW;

    check(got->count == want->count, "%s: count %d, expected %d", what, got->count, want->count);
    check(got->total == want->total, "%s: total %d, expected %d", what, got->total, want->total);
    check((got->flags & flags) == want->flags, "%s: flags 0x%x, expected 0x%x",
          what, got->flags & flags, want->flags);
    for (int i = 0; i < got->count && i < want->count; i++) {
        const mtd_box *a = &got->boxes[i];
        const mtd_box *b = &want->boxes[i];

        check(boxes_equal(a, b), "%s: box %d is (%d,%d,%d,%d), expected (%d,%d,%d,%d)",
              what, i, a->x0, a->y0, a->x1, a->y1, b->x0, b->y0, b->x1, b->y1);
    }
}

/* ----------------------------------------------------------------------------
 * Labelling checks on one mask
 * ------------------------------------------------------------------------- */
typedef struct {
    int emitted;
    int overflow;
} label_outcome;

static void collect(void *context, const mtd_box *box)
{
    mtd_box **cursor = context;

    **cursor = *box;
    (*cursor)++;
}

/* model against the rules model, and against flood fill when no run was dropped */
static label_outcome check_labelling(const uint8_t *mask, int width, int height, int labels, const char *what)
{
    size_t         size     = (size_t)width * height;
    mtd_box       *model    = zeroed(size * sizeof(mtd_box));
    mtd_box       *rules    = zeroed(size * sizeof(mtd_box));
    mtd_box       *filled   = zeroed(size * sizeof(mtd_box));
    mtd_box       *cursor   = model;
    int            rules_count;
    int            rules_overflow = rules_label(mask, width, height, labels, rules, &rules_count);
    label_outcome  outcome;

    outcome.overflow = mtd_blobs_label(mask, width, height, labels, collect, &cursor);
    outcome.emitted  = (int)(cursor - model);

    check(outcome.overflow == rules_overflow, "%s: overflow %d, rules model %d",
          what, outcome.overflow, rules_overflow);
    check(outcome.emitted == rules_count, "%s: %d boxes emitted, rules model %d",
          what, outcome.emitted, rules_count);
    for (int i = 0; i < outcome.emitted && i < rules_count; i++)
        check(boxes_equal(&model[i], &rules[i]), "%s: emitted box %d (%d,%d,%d,%d), rules model (%d,%d,%d,%d)",
              what, i, model[i].x0, model[i].y0, model[i].x1, model[i].y1,
              rules[i].x0, rules[i].y0, rules[i].x1, rules[i].y1);

    /* a box closes one row after its last row, so emission follows y1 */
    for (int i = 1; i < outcome.emitted; i++)
        check(model[i].y1 >= model[i - 1].y1, "%s: box %d ends at row %d before box %d at %d",
              what, i, model[i].y1, i - 1, model[i - 1].y1);

    if (!outcome.overflow) {
        int components = flood_fill(mask, width, height, filled);

        check(components == outcome.emitted, "%s: %d boxes, flood fill %d", what, outcome.emitted, components);
        qsort(model, (size_t)outcome.emitted, sizeof(mtd_box), box_order);
        qsort(filled, (size_t)components, sizeof(mtd_box), box_order);
        for (int i = 0; i < components && i < outcome.emitted; i++)
            check(boxes_equal(&model[i], &filled[i]), "%s: sorted box %d differs from flood fill", what, i);
    }

    free(model);
    free(rules);
    free(filled);
    return outcome;
}

/* mtd_segment_mask against the rules model and the stated list rules */
static void check_mask_list(const mtd_variant *variant, const mtd_registers *regs,
                            const uint8_t *mask, const char *what, mtd_list *got)
{
    size_t   size = (size_t)variant->width * variant->height;
    mtd_box *rules = zeroed(size * sizeof(mtd_box));
    int      rules_count;
    int      overflow = rules_label(mask, variant->width, variant->height, variant->label_entries,
                                    rules, &rules_count);
    mtd_list want;

    memset(got, 0, sizeof *got);
    got->flags = MTD_FLAG_FIT_VALID | MTD_FLAG_SEGMENTED;
    mtd_segment_mask(variant, regs, mask, got, NULL);
    expected_list(rules, rules_count, overflow, regs, &want);
    compare_lists(got, &want, what);
    check((got->flags & (MTD_FLAG_FIT_VALID | MTD_FLAG_SEGMENTED)) == (MTD_FLAG_FIT_VALID | MTD_FLAG_SEGMENTED),
          "%s: caller flags were cleared", what);
    free(rules);
}

/* ----------------------------------------------------------------------------
 * Scenes
 * ------------------------------------------------------------------------- */
typedef struct {
    int pan_x, pan_y;          /* ground shift a frame, whole pixels */
    int speed;                 /* mover against the ground, px a frame */
    int textured;
    int start_x, start_y;      /* mover top-left in ground coordinates */
} scene;

static int ground_value(int x, int y)
{
    return 20 + (int)(hash2(x, y) % 100);
}

static void mover_place(const scene *setting, int index, int *x, int *y)
{
    *x = setting->start_x + index * setting->speed - index * setting->pan_x;
    *y = setting->start_y - index * setting->pan_y;
}

static void scene_frame(const scene *setting, int index, mtd_frame *frame)
{
    int mover_x, mover_y;

    mover_place(setting, index, &mover_x, &mover_y);
    for (int y = 0; y < frame->height; y++) {
        for (int x = 0; x < frame->width; x++) {
            int inside = x >= mover_x && x < mover_x + MOVER_SIZE &&
                         y >= mover_y && y < mover_y + MOVER_SIZE;
            int value;

            if (!inside)
                value = ground_value(x + index * setting->pan_x, y + index * setting->pan_y);
            else if (setting->textured)
                value = 160 + (int)(hash2(x - mover_x + 5000, y - mover_y + 7000) % 90);
            else
                value = 230;
            frame->pixels[y * frame->width + x] = (uint8_t)value;
        }
    }
}

static int box_overlaps(const mtd_box *box, int x, int y, int size)
{
    return box->x0 <= x + size - 1 && box->x1 >= x && box->y0 <= y + size - 1 && box->y1 >= y;
}

/* segments frame index against index - k and index - 2k */
static void scene_segment(const mtd_variant *variant, const mtd_registers *regs,
                          const scene *setting, int index, int k, mtd_list *list)
{
    mtd_frame  frame      = frame_new(variant->width, variant->height);
    mtd_frame  reference1 = frame_new(variant->width, variant->height);
    mtd_frame  reference2 = frame_new(variant->width, variant->height);
    mtd_affine map1       = translation(256 * k * setting->pan_x, 256 * k * setting->pan_y);
    mtd_affine map2       = translation(512 * k * setting->pan_x, 512 * k * setting->pan_y);

    scene_frame(setting, index, &frame);
    scene_frame(setting, index - k, &reference1);
    scene_frame(setting, index - 2 * k, &reference2);
    memset(list, 0, sizeof *list);
    mtd_segment(variant, regs, &frame, &reference1, &map1, &reference2, &map2, list);

    free(frame.pixels);
    free(reference1.pixels);
    free(reference2.pixels);
}

/* ----------------------------------------------------------------------------
 * Warp tests
 * ------------------------------------------------------------------------- */
static void test_identity_static(void)
{
    mtd_variant       variant = variant_small(98, 62, 64);
    mtd_registers     regs;
    mtd_frame         frame   = frame_new(98, 62);
    mtd_affine        map     = translation(0, 0);
    mtd_list          list;
    uint8_t          *change  = zeroed(98 * 62);
    mtd_segment_trace trace;

    mtd_registers_default(&regs);
    for (int i = 0; i < 98 * 62; i++)
        frame.pixels[i] = (uint8_t)random_next();

    memset(&trace, 0, sizeof trace);
    trace.change = change;
    memset(&list, 0, sizeof list);
    list.flags    = MTD_FLAG_TRUNCATED | MTD_FLAG_TABLE_OVERFLOW | MTD_FLAG_FIT_VALID;
    list.distance = 3;
    regs.seg_threshold = 0;
    mtd_segment_debug(&variant, &regs, &frame, &frame, &map, &frame, &map, &list, &trace);

    for (int i = 0; i < 98 * 62; i++)
        check(change[i] == 0, "pixel %d changed on identical frames", i);
    check(list.count == 0 && list.total == 0, "%d boxes on identical frames", list.total);
    check(list.flags == MTD_FLAG_FIT_VALID, "flags 0x%x, expected only the caller's 0x%x",
          list.flags, MTD_FLAG_FIT_VALID);
    check(list.distance == 3, "distance was changed to %d", list.distance);

    free(frame.pixels);
    free(change);
}

static void test_whole_pixel_translation(void)
{
    static const int shifts[][2] = { { 0, 0 }, { 3, 2 }, { -5, 1 }, { 7, -4 }, { -1, -1 }, { 20, 0 } };
    int               width   = 96;
    int               height  = 64;
    mtd_variant       variant = variant_small(width, height, 64);
    mtd_registers     regs;
    mtd_frame         reference = frame_new(width, height);
    mtd_frame         frame     = frame_new(width, height);
    uint8_t          *warp1   = zeroed((size_t)width * height);
    uint8_t          *inside  = zeroed((size_t)width * height);
    uint8_t          *change  = zeroed((size_t)width * height);
    mtd_segment_trace trace;
    mtd_list          list;

    mtd_registers_default(&regs);
    for (int i = 0; i < width * height; i++)
        reference.pixels[i] = (uint8_t)random_next();

    for (size_t s = 0; s < sizeof shifts / sizeof shifts[0]; s++) {
        int        dx  = shifts[s][0];
        int        dy  = shifts[s][1];
        mtd_affine map = translation(256 * dx, 256 * dy);
        int        inside_count = 0;

        for (int y = 0; y < height; y++) {
            for (int x = 0; x < width; x++) {
                int sx = x + dx;
                int sy = y + dy;

                frame.pixels[y * width + x] = sx >= 0 && sx < width && sy >= 0 && sy < height
                    ? reference.pixels[sy * width + sx] : (uint8_t)random_next();
            }
        }

        memset(&trace, 0, sizeof trace);
        trace.warp1  = warp1;
        trace.inside = inside;
        trace.change = change;
        mtd_segment_debug(&variant, &regs, &frame, &reference, &map, &reference, &map, &list, &trace);

        for (int y = 0; y < height; y++) {
            for (int x = 0; x < width; x++) {
                int index = y * width + x;
                int want  = x + dx >= 0 && x + dx <= width - 2 && y + dy >= 0 && y + dy <= height - 2;

                check((inside[index] & 1) == want, "shift (%d,%d): inside at (%d,%d) is %d",
                      dx, dy, x, y, inside[index] & 1);
                if (want) {
                    inside_count++;
                    check(warp1[index] == frame.pixels[index], "shift (%d,%d): warp %d at (%d,%d), frame %d",
                          dx, dy, warp1[index], x, y, frame.pixels[index]);
                }
                check(change[index] == 0, "shift (%d,%d): change at (%d,%d)", dx, dy, x, y);
            }
        }
        check(inside_count > 0, "shift (%d,%d): no pixel inside", dx, dy);
        check(list.total == 0, "shift (%d,%d): %d boxes", dx, dy, list.total);
    }

    free(reference.pixels);
    free(frame.pixels);
    free(warp1);
    free(inside);
    free(change);
}

/* warp of one pixel of an 8 x 8 frame, whose centre is (4, 4) */
static int warp_one(const uint8_t *pixels, const mtd_affine *map, int x, int y, int *inside_out)
{
    mtd_variant       variant = variant_small(8, 8, 8);
    mtd_registers     regs;
    mtd_frame         reference = { 8, 8, (uint8_t *)pixels };
    mtd_frame         frame     = frame_new(8, 8);
    uint8_t           warp1[64];
    uint8_t           inside[64];
    mtd_segment_trace trace;
    mtd_list          list;

    mtd_registers_default(&regs);
    memset(&trace, 0, sizeof trace);
    trace.warp1  = warp1;
    trace.inside = inside;
    mtd_segment_debug(&variant, &regs, &frame, &reference, map, &reference, map, &list, &trace);
    free(frame.pixels);
    *inside_out = inside[y * 8 + x] & 1;
    return warp1[y * 8 + x];
}

static void test_bilinear_fractions(void)
{
    uint8_t    pixels[64];
    mtd_affine map;
    int        inside;
    int        value;

    /* fu = 4, fv = 12 from t = (64, 192) */
    memset(pixels, 0, sizeof pixels);
    pixels[4 * 8 + 4] = 10;
    pixels[4 * 8 + 5] = 50;
    pixels[5 * 8 + 4] = 90;
    pixels[5 * 8 + 5] = 250;
    map   = translation(64, 192);
    value = warp_one(pixels, &map, 4, 4, &inside);
    check(inside && value == 103, "fu 4, fv 12: %d (inside %d), expected 103", value, inside);

    /* exact half rounds up, a quarter rounds down */
    memset(pixels, 0, sizeof pixels);
    pixels[5 * 8 + 5] = 2;
    map   = translation(128, 128);
    value = warp_one(pixels, &map, 4, 4, &inside);
    check(inside && value == 1, "half: %d, expected 1", value);
    pixels[5 * 8 + 5] = 1;
    value = warp_one(pixels, &map, 4, 4, &inside);
    check(inside && value == 0, "quarter: %d, expected 0", value);

    /* U = -40 and V = -8 give u0 = v0 = 3, fu = 13, fv = 15 */
    memset(pixels, 0, sizeof pixels);
    pixels[3 * 8 + 3] = 100;
    pixels[3 * 8 + 4] = 200;
    pixels[4 * 8 + 3] = 0;
    pixels[4 * 8 + 4] = 60;
    map   = translation(-40, -8);
    value = warp_one(pixels, &map, 4, 4, &inside);
    check(inside && value == 57, "negative fractions: %d, expected 57", value);

    /* m11 = 0.5, m21 = -0.25 at X = 1 give U = 384 and V = -64 */
    memset(pixels, 0, sizeof pixels);
    pixels[3 * 8 + 5] = 40;
    pixels[3 * 8 + 6] = 80;
    pixels[4 * 8 + 5] = 120;
    pixels[4 * 8 + 6] = 200;
    map.m11 = 32768;
    map.m12 = 0;
    map.m21 = -16384;
    map.m22 = 0;
    map.t1  = 0;
    map.t2  = 0;
    value = warp_one(pixels, &map, 5, 4, &inside);
    check(inside && value == 135, "matrix: %d, expected 135", value);

    /* u0 = W - 2 is inside, u0 = W - 1 and u0 = -1 are not */
    map   = translation(256 * 2, 0);
    value = warp_one(pixels, &map, 4, 4, &inside);
    check(inside, "u0 = 6 is outside");
    map   = translation(256 * 3, 0);
    value = warp_one(pixels, &map, 4, 4, &inside);
    check(!inside, "u0 = 7 is inside");
    map   = translation(-1, 0);
    value = warp_one(pixels, &map, 0, 4, &inside);
    check(!inside, "u0 = -1 is inside");
    map   = translation(0, -1);
    value = warp_one(pixels, &map, 4, 0, &inside);
    check(!inside, "v0 = -1 is inside");
    (void)value;
}

static void test_affine_warp(void)
{
    static const mtd_affine maps[] = {
        { 0, 0, 0, 0, 0, 0 },
        { 655, -1311, 1311, 655, 517, -1333 },
        { -3277, 2000, -1500, 4000, -5003, 2701 },
        { 131071, -131072, 131071, -131072, 524287, -524288 },
        { -131072, 0, 0, -131072, 0, 0 },
        { 30000, -25000, 20000, 27000, -300, 77 },
        { 1, -1, -1, 1, -129, 255 },
    };
    static const uint32_t thresholds[] = { 0, 20, 254, 255 };
    int               width   = 160;
    int               height  = 120;
    size_t            size    = (size_t)width * height;
    mtd_variant       variant = variant_small(width, height, 128);
    mtd_registers     regs;
    mtd_frame         frame      = frame_new(width, height);
    mtd_frame         reference1 = frame_new(width, height);
    mtd_frame         reference2 = frame_new(width, height);
    uint8_t          *warp1   = zeroed(size);
    uint8_t          *warp2   = zeroed(size);
    uint8_t          *inside  = zeroed(size);
    uint8_t          *change  = zeroed(size);
    uint8_t          *want    = zeroed(size);
    int               count   = (int)(sizeof maps / sizeof maps[0]);
    mtd_segment_trace trace;
    mtd_list          list;

    mtd_registers_default(&regs);
    for (size_t i = 0; i < size; i++) {
        frame.pixels[i]      = (uint8_t)random_next();
        reference1.pixels[i] = (uint8_t)random_next();
        reference2.pixels[i] = (uint8_t)random_next();
    }

    for (int m = 0; m < count; m++) {
        const mtd_affine *map1 = &maps[m];
        const mtd_affine *map2 = &maps[(m + 3) % count];

        for (size_t t = 0; t < sizeof thresholds / sizeof thresholds[0]; t++) {
            int where = 0;

            regs.seg_threshold = thresholds[t];
            memset(&trace, 0, sizeof trace);
            trace.warp1  = warp1;
            trace.warp2  = warp2;
            trace.inside = inside;
            trace.change = change;
            mtd_segment_debug(&variant, &regs, &frame, &reference1, map1, &reference2, map2, &list, &trace);

            for (int y = 0; y < height; y++) {
                for (int x = 0; x < width; x++) {
                    int index = y * width + x;
                    int value1, value2;
                    int inside1 = direct_warp(&reference1, map1, x, y, &value1);
                    int inside2 = direct_warp(&reference2, map2, x, y, &value2);

                    check(inside[index] == (inside1 | inside2 << 1), "map %d: inside %d at (%d,%d), direct %d",
                          m, inside[index], x, y, inside1 | inside2 << 1);
                    check(warp1[index] == value1 && warp2[index] == value2,
                          "map %d: warp (%d,%d) at (%d,%d), direct (%d,%d)",
                          m, warp1[index], warp2[index], x, y, value1, value2);
                    if (!(inside1 && inside2))
                        check(change[index] == 0, "map %d: outside pixel (%d,%d) changed", m, x, y);
                }
            }
            direct_change(&frame, &reference1, map1, &reference2, map2, regs.seg_threshold, want);
            check(masks_equal(change, want, width, height, &where),
                  "map %d threshold %u: change differs at %d", m, regs.seg_threshold, where);
        }
    }

    free(frame.pixels);
    free(reference1.pixels);
    free(reference2.pixels);
    free(warp1);
    free(warp2);
    free(inside);
    free(change);
    free(want);
}

static void test_outside_never_changed(void)
{
    int               width   = 80;
    int               height  = 60;
    size_t            size    = (size_t)width * height;
    mtd_variant       variant = variant_small(width, height, 64);
    mtd_registers     regs;
    mtd_frame         frame     = frame_new(width, height);
    mtd_frame         reference = frame_new(width, height);
    mtd_affine        map1      = translation(256 * 30 + 77, -256 * 7);
    mtd_affine        map2      = translation(-256 * 11 - 3, 256 * 20 + 200);
    uint8_t          *change    = zeroed(size);
    mtd_segment_trace trace;
    mtd_list          list;
    int               changed   = 0;

    mtd_registers_default(&regs);
    regs.seg_threshold = 10;
    memset(frame.pixels, 255, size);

    memset(&trace, 0, sizeof trace);
    trace.change = change;
    mtd_segment_debug(&variant, &regs, &frame, &reference, &map1, &reference, &map2, &list, &trace);

    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            int value;
            int both = direct_warp(&reference, &map1, x, y, &value) &&
                       direct_warp(&reference, &map2, x, y, &value);

            check(change[y * width + x] == both, "(%d,%d): change %d, both inside %d",
                  x, y, change[y * width + x], both);
            changed += both;
        }
    }
    check(changed > 0 && changed < width * height, "%d changed pixels, expected a partial frame", changed);

    free(frame.pixels);
    free(reference.pixels);
    free(change);
}

/* ----------------------------------------------------------------------------
 * Filter tests
 * ------------------------------------------------------------------------- */
static void test_median_dilation(void)
{
    static const int densities[] = { 10, 30, 55, 85 };
    int               width   = 98;
    int               height  = 62;
    size_t            size    = (size_t)width * height;
    mtd_variant       variant = variant_small(width, height, 256);
    mtd_registers     regs;
    mtd_frame         frame     = frame_new(width, height);
    mtd_frame         reference = frame_new(width, height);
    mtd_affine        map       = translation(0, 0);
    uint8_t          *change    = zeroed(size);
    uint8_t          *median    = zeroed(size);
    uint8_t          *dilated   = zeroed(size);
    uint8_t          *want_change  = zeroed(size);
    uint8_t          *want_median  = zeroed(size);
    uint8_t          *want_dilated = zeroed(size);
    mtd_box          *rules     = zeroed(size * sizeof(mtd_box));
    mtd_segment_trace trace;
    mtd_list          list;
    mtd_list          want;
    int               settings  = 0;

    mtd_registers_default(&regs);
    regs.seg_threshold = 100;
    regs.seg_box_min   = 1;

    for (size_t d = 0; d < sizeof densities / sizeof densities[0]; d++) {
        for (size_t i = 0; i < size; i++)
            frame.pixels[i] = random_below(100) < densities[d] ? 255 : 0;
        direct_change(&frame, &reference, &map, &reference, &map, regs.seg_threshold, want_change);

        for (int median_window = 3; median_window <= 7; median_window += 2) {
            for (int votes = 0; votes <= median_window * median_window + 1; votes++) {
                int where = 0;

                direct_vote(want_change, want_median, width, height, median_window, votes);
                for (int dilate_window = 3; dilate_window <= 7; dilate_window += 2) {
                    char what[96];
                    int  rules_count;
                    int  overflow;

                    snprintf(what, sizeof what, "density %d median %d/%d dilate %d",
                             densities[d], votes, median_window, dilate_window);
                    regs.median_window = (uint32_t)median_window;
                    regs.median_votes  = (uint32_t)votes;
                    regs.dilate_window = (uint32_t)dilate_window;
                    direct_vote(want_median, want_dilated, width, height, dilate_window, 1);

                    memset(&trace, 0, sizeof trace);
                    trace.change  = change;
                    trace.median  = median;
                    trace.dilated = dilated;
                    memset(&list, 0, sizeof list);
                    mtd_segment_debug(&variant, &regs, &frame, &reference, &map, &reference, &map, &list, &trace);

                    check(masks_equal(change, want_change, width, height, &where), "%s: change at %d", what, where);
                    check(masks_equal(median, want_median, width, height, &where), "%s: median at %d", what, where);
                    check(masks_equal(dilated, want_dilated, width, height, &where), "%s: dilation at %d", what, where);

                    overflow = rules_label(want_dilated, width, height, variant.label_entries, rules, &rules_count);
                    expected_list(rules, rules_count, overflow, &regs, &want);
                    compare_lists(&list, &want, what);
                    settings++;
                }
            }
        }
    }
    check(settings == 4 * 89 * 3, "%d settings run", settings);

    free(frame.pixels);
    free(reference.pixels);
    free(change);
    free(median);
    free(dilated);
    free(want_change);
    free(want_median);
    free(want_dilated);
    free(rules);
}

/* ----------------------------------------------------------------------------
 * Mover tests
 * ------------------------------------------------------------------------- */
static void test_mover_second_reference(void)
{
    mtd_variant   variant = variant_small(320, 240, 384);
    mtd_registers regs;
    scene         setting = { 3, -2, 5, 0, 60, 100 };
    int           index   = 8;
    int           k       = 4;
    int           x, y, old1_x, old1_y, old2_x, old2_y;
    mtd_list      list;

    mtd_registers_default(&regs);
    regs.seg_distance = (uint32_t)k;
    scene_segment(&variant, &regs, &setting, index, k, &list);

    mover_place(&setting, index, &x, &y);
    mover_place(&setting, index - k, &old1_x, &old1_y);
    mover_place(&setting, index - 2 * k, &old2_x, &old2_y);
    /* the vacated places in frame coordinates of frame i */
    old1_x -= k * setting.pan_x;
    old1_y -= k * setting.pan_y;
    old2_x -= 2 * k * setting.pan_x;
    old2_y -= 2 * k * setting.pan_y;

    check(list.total == 1, "%d boxes, expected 1", list.total);
    if (list.count >= 1) {
        const mtd_box *box = &list.boxes[0];

        check(box_overlaps(box, x, y, MOVER_SIZE), "box (%d,%d,%d,%d) misses the mover at (%d,%d)",
              box->x0, box->y0, box->x1, box->y1, x, y);
        check(!box_overlaps(box, old1_x, old1_y, MOVER_SIZE) && !box_overlaps(box, old2_x, old2_y, MOVER_SIZE),
              "box (%d,%d,%d,%d) overlaps a vacated place", box->x0, box->y0, box->x1, box->y1);
        printf("     mover at (%d,%d)-(%d,%d), box (%d,%d)-(%d,%d)\n", x, y, x + MOVER_SIZE - 1,
               y + MOVER_SIZE - 1, box->x0, box->y0, box->x1, box->y1);
    }
}

static void test_mover_speeds(void)
{
    static const int speeds[] = { 1, 2, 3, 4, 5, 12, 20 };
    mtd_variant      variant  = variant_small(320, 240, 384);
    mtd_registers    regs;
    int              k        = 2;

    mtd_registers_default(&regs);
    regs.seg_distance = (uint32_t)k;
    printf("     registers: threshold %u, median %u of %ux%u, dilation %ux%u, box min %u, k %d\n",
           regs.seg_threshold, regs.median_votes, regs.median_window, regs.median_window,
           regs.dilate_window, regs.dilate_window, regs.seg_box_min, k);
    printf("     boxes, and boxes on the mover, in frames %d to %d\n", 2 * k, 2 * k + 2);
    printf("     speed  mover     frame %-5d frame %-5d frame %-5d\n", 2 * k, 2 * k + 1, 2 * k + 2);

    for (size_t s = 0; s < sizeof speeds / sizeof speeds[0]; s++) {
        for (int textured = 0; textured <= 1; textured++) {
            scene setting = { 3, -2, speeds[s], textured, 40, 100 };
            char  line[160];
            int   length = snprintf(line, sizeof line, "     %5d  %-8s",
                                    speeds[s], textured ? "textured" : "uniform");

            for (int index = 2 * k; index < 2 * k + 3; index++) {
                mtd_list list;
                int      x, y;
                int      hits = 0;

                scene_segment(&variant, &regs, &setting, index, k, &list);
                mover_place(&setting, index, &x, &y);
                for (int b = 0; b < list.count; b++)
                    hits += box_overlaps(&list.boxes[b], x, y, MOVER_SIZE);

                length += snprintf(line + length, sizeof line - (size_t)length, "  %2d, %-6d",
                                   list.total, hits);
                if (speeds[s] >= 3)
                    check(hits > 0, "%s mover at %d px a frame missed in frame %d",
                          textured ? "textured" : "uniform", speeds[s], index);
            }
            printf("%s\n", line);
        }
    }
}

/* ----------------------------------------------------------------------------
 * Labelling tests
 * ------------------------------------------------------------------------- */
static void draw_rect(uint8_t *mask, int width, int x0, int y0, int x1, int y1)
{
    for (int y = y0; y <= y1; y++)
        for (int x = x0; x <= x1; x++)
            mask[y * width + x] = 1;
}

static void draw_spiral(uint8_t *mask, int width, int x0, int y0, int size)
{
    int x = x0, y = y0;
    int length = size;
    int dx = 1, dy = 0;

    /* square spiral inward with a one-pixel gap between turns */
    for (int leg = 0; length > 0; leg++) {
        for (int i = 0; i < length; i++) {
            mask[y * width + x] = 1;
            if (i < length - 1) {
                x += dx;
                y += dy;
            }
        }
        {
            int turn = dx;

            dx = -dy;
            dy = turn;
        }
        x += dx;
        y += dy;
        if (leg % 2 == 1)
            length -= 2;
    }
}

static void test_label_shapes(void)
{
    int           width  = 128;
    int           height = 96;
    uint8_t      *mask   = zeroed((size_t)width * height);
    label_outcome outcome;

    /* U shapes, a W and an inverted U */
    draw_rect(mask, width, 2, 2, 3, 30);
    draw_rect(mask, width, 12, 2, 13, 30);
    draw_rect(mask, width, 2, 31, 13, 32);
    draw_rect(mask, width, 20, 5, 20, 40);
    draw_rect(mask, width, 24, 2, 24, 40);
    draw_rect(mask, width, 28, 8, 28, 40);
    draw_rect(mask, width, 20, 41, 28, 41);
    draw_rect(mask, width, 35, 2, 50, 3);
    draw_rect(mask, width, 35, 4, 36, 20);
    draw_rect(mask, width, 49, 4, 50, 20);
    /* the right arm starts first, so the merged root is the right one's */
    draw_rect(mask, width, 60, 10, 60, 30);
    draw_rect(mask, width, 70, 2, 70, 30);
    draw_rect(mask, width, 61, 31, 69, 31);
    /* a U whose arms touch only diagonally at the bottom */
    draw_rect(mask, width, 80, 2, 80, 20);
    draw_rect(mask, width, 82, 2, 82, 20);
    mask[21 * width + 81] = 1;

    /* spirals */
    draw_spiral(mask, width, 2, 50, 40);
    draw_spiral(mask, width, 50, 50, 31);
    draw_spiral(mask, width, 90, 40, 37);

    outcome = check_labelling(mask, width, height, 64, "shapes");
    check(!outcome.overflow, "shapes overflowed 64 labels");
    check(outcome.emitted == 8, "%d shape boxes, expected 8", outcome.emitted);

    /* the same shapes with only a few labels */
    for (int labels = 1; labels <= 6; labels++) {
        char what[32];

        snprintf(what, sizeof what, "shapes, %d labels", labels);
        check_labelling(mask, width, height, labels, what);
    }
    free(mask);
}

static void test_label_recycling(void)
{
    int           width  = 60;
    int           height = 200;
    uint8_t      *mask   = zeroed((size_t)width * height);
    label_outcome outcome;

    /* bands of three blobs, each band closed before the next starts */
    for (int band = 0; band < 20; band++) {
        int top = band * 10;

        draw_rect(mask, width, 2 + band % 3, top, 10, top + 6);
        draw_rect(mask, width, 20, top + band % 4, 30, top + 7);
        draw_rect(mask, width, 40, top + 1, 50 - band % 5, top + 5);
    }

    outcome = check_labelling(mask, width, height, 3, "recycling, 3 labels");
    check(!outcome.overflow, "three labels overflowed on three blobs a band");
    check(outcome.emitted == 60, "%d boxes, expected 60", outcome.emitted);

    outcome = check_labelling(mask, width, height, 2, "recycling, 2 labels");
    check(outcome.overflow, "two labels did not overflow on three blobs a band");

    /* staggered blobs, so a closing blob frees a label while others live */
    memset(mask, 0, (size_t)width * height);
    for (int i = 0; i < 30; i++) {
        int x = (i % 5) * 12;
        int y = i * 6;

        draw_rect(mask, width, x, y, x + 8, y + 13);
    }
    outcome = check_labelling(mask, width, height, 3, "staggered, 3 labels");
    check(!outcome.overflow, "staggered blobs overflowed 3 labels");
    check(outcome.emitted == 30, "%d staggered boxes, expected 30", outcome.emitted);
    free(mask);
}

static void test_label_random(void)
{
    int overflowed = 0;
    int clean      = 0;

    for (int trial = 0; trial < 400; trial++) {
        int           width   = 1 + random_below(70);
        int           height  = 1 + random_below(50);
        int           density = 5 + random_below(60);
        int           labels  = 1 + random_below(trial % 2 ? 8 : 200);
        uint8_t      *mask    = zeroed((size_t)width * height);
        char          what[64];
        label_outcome outcome;

        for (int i = 0; i < width * height; i++)
            mask[i] = random_below(100) < density;
        snprintf(what, sizeof what, "random %d: %d x %d, %d labels", trial, width, height, labels);
        outcome = check_labelling(mask, width, height, labels, what);
        overflowed += outcome.overflow;
        clean      += !outcome.overflow;
        free(mask);
    }
    check(overflowed > 20 && clean > 20, "%d overflowed and %d clean trials, too few of one", overflowed, clean);
}

/* ----------------------------------------------------------------------------
 * Full-frame table and list limits
 * ------------------------------------------------------------------------- */
static void test_lattice(void)
{
    static const char names[] = { 'A', 'B' };

    for (size_t n = 0; n < sizeof names; n++) {
        mtd_variant   variant = variant_named(names[n]);
        int           width   = variant.width;
        int           height  = variant.height;
        uint8_t      *mask    = zeroed((size_t)width * height);
        mtd_registers regs;
        mtd_list      list;
        int           blocks  = (width / 8) * (height / 8);
        char          what[32];

        check(variant.label_entries == (names[n] == 'A' ? 512 : 384), "%c has %d labels",
              names[n], variant.label_entries);

        for (int y = 1; y + 4 < height; y += 8)
            for (int x = 1; x + 4 < width; x += 8)
                draw_rect(mask, width, x, y, x + 4, y + 4);

        mtd_registers_default(&regs);
        regs.dilate_window = 3;
        regs.seg_box_min   = 3;
        snprintf(what, sizeof what, "lattice %c", names[n]);
        check_mask_list(&variant, &regs, mask, what, &list);

        check(list.total == (blocks > 65535 ? 65535 : blocks), "%s: total %d, expected %d", what,
              list.total, blocks > 65535 ? 65535 : blocks);
        check(list.count == MTD_LIST_MAX, "%s: count %d", what, list.count);
        check(list.flags & MTD_FLAG_TRUNCATED, "%s: truncated flag clear", what);
        check(!(list.flags & MTD_FLAG_TABLE_OVERFLOW), "%s: table overflow set", what);
        for (int i = 0; i < list.count; i++) {
            mtd_box want = { 8 * i + 2, 2, 8 * i + 4, 4 };

            check(boxes_equal(&list.boxes[i], &want), "%s: box %d is (%d,%d,%d,%d)", what, i,
                  list.boxes[i].x0, list.boxes[i].y0, list.boxes[i].x1, list.boxes[i].y1);
        }

        /* a 4 x 4 box minimum drops every 3 x 3 box */
        regs.seg_box_min = 4;
        check_mask_list(&variant, &regs, mask, what, &list);
        check(list.total == 0 && list.flags == (MTD_FLAG_FIT_VALID | MTD_FLAG_SEGMENTED),
              "%s: box min 4 left %d boxes, flags 0x%x", what, list.total, list.flags);

        /* single dots every 2 px put W / 2 runs on a row */
        memset(mask, 0, (size_t)width * height);
        for (int y = 0; y < height; y += 2)
            for (int x = 0; x < width; x += 2)
                mask[y * width + x] = 1;
        regs.seg_box_min = 1;
        snprintf(what, sizeof what, "dots %c", names[n]);
        check_mask_list(&variant, &regs, mask, what, &list);
        check(list.flags & MTD_FLAG_TABLE_OVERFLOW, "%s: table overflow clear", what);
        {
            int expected = variant.label_entries * ((height + 1) / 2);

            /* the total saturates at 65,535 (interface section 2.2) */
            if (expected > 65535)
                expected = 65535;
            check(list.total == expected, "%s: total %d, expected %d", what, list.total, expected);
        }
        free(mask);
    }
}

static void test_list_limit(void)
{
    static const int counts[] = { 63, 64, 65, 130 };
    mtd_variant      variant  = variant_small(80, 90, 16);
    mtd_registers    regs;
    uint8_t         *mask     = zeroed(80 * 90);
    mtd_list         list;

    mtd_registers_default(&regs);
    regs.dilate_window = 3;
    regs.seg_box_min   = 1;

    for (size_t c = 0; c < sizeof counts / sizeof counts[0]; c++) {
        char what[32];

        memset(mask, 0, 80 * 90);
        for (int b = 0; b < counts[c]; b++)
            draw_rect(mask, 80, (b % 13) * 6, (b / 13) * 9, (b % 13) * 6 + 3, (b / 13) * 9 + 5);
        snprintf(what, sizeof what, "%d boxes", counts[c]);
        check_mask_list(&variant, &regs, mask, what, &list);
        check(list.total == counts[c], "%s: total %d", what, list.total);
        check(list.count == (counts[c] < MTD_LIST_MAX ? counts[c] : MTD_LIST_MAX), "%s: count %d", what, list.count);
        check(!(list.flags & MTD_FLAG_TRUNCATED) == (counts[c] <= MTD_LIST_MAX), "%s: truncated flag 0x%x",
              what, list.flags);
        check(!(list.flags & MTD_FLAG_TABLE_OVERFLOW), "%s: table overflow set", what);
    }
    free(mask);
}

static void test_comb(void)
{
    mtd_variant   variant = variant_named('A');
    int           width   = variant.width;
    int           height  = variant.height;
    uint8_t      *mask    = zeroed((size_t)width * height);
    mtd_registers regs;
    mtd_list      list;

    mtd_registers_default(&regs);
    regs.dilate_window = 3;
    regs.seg_box_min   = 1;

    /* teeth every 2 px closed by a bar: one blob, table overflow */
    for (int x = 0; x < width; x += 2)
        draw_rect(mask, width, x, 0, x, 99);
    draw_rect(mask, width, 0, 100, width - 1, 100);

    /* a bar with teeth hanging from it: one label serves every tooth */
    draw_rect(mask, width, 0, 200, width - 1, 200);
    for (int x = 0; x < width; x += 2)
        draw_rect(mask, width, x, 201, x, 300);

    /* teeth of staggered length, so labels free up while dropped teeth continue */
    for (int x = 0; x < width; x += 2)
        draw_rect(mask, width, x, 400, x, 410 + (x / 2 % 7) * 9);
    check_mask_list(&variant, &regs, mask, "comb", &list);

    check(list.flags & MTD_FLAG_TABLE_OVERFLOW, "comb: table overflow clear");
    check(list.flags & MTD_FLAG_TRUNCATED, "comb: truncated clear");
    check(list.total > MTD_LIST_MAX, "comb: total %d", list.total);
    if (list.count >= 2) {
        mtd_box first  = { 1, 1, 1918, 99 };
        mtd_box second = { 1, 201, 1918, 299 };

        check(boxes_equal(&list.boxes[0], &first), "comb: first box (%d,%d,%d,%d)",
              list.boxes[0].x0, list.boxes[0].y0, list.boxes[0].x1, list.boxes[0].y1);
        check(boxes_equal(&list.boxes[1], &second), "comb: second box (%d,%d,%d,%d)",
              list.boxes[1].x0, list.boxes[1].y0, list.boxes[1].x1, list.boxes[1].y1);
    }
    printf("     comb: %d boxes, %d kept, flags 0x%x\n", list.total, list.count, list.flags);
    free(mask);
}

/* ----------------------------------------------------------------------------
 * Full-frame chain and speed
 * ------------------------------------------------------------------------- */
/* smooth value noise on a 16 px grid, so the bilinear warp stays within a few levels */
static int world_value(double x, double y)
{
    double gx = x / 16;
    double gy = y / 16;
    long   cx = (long)gx - (gx < (long)gx);
    long   cy = (long)gy - (gy < (long)gy);
    double fx = gx - cx;
    double fy = gy - cy;
    double a  = 20 + hash2((int)cx, (int)cy) % 200;
    double b  = 20 + hash2((int)cx + 1, (int)cy) % 200;
    double c  = 20 + hash2((int)cx, (int)cy + 1) % 200;
    double d  = 20 + hash2((int)cx + 1, (int)cy + 1) % 200;

    return (int)((a * (1 - fx) + b * fx) * (1 - fy) + (c * (1 - fx) + d * fx) * fy + 0.5);
}

/* reference pixel (u, v) shows the world at the frame point that map takes to it */
static void reference_point(const mtd_variant *variant, const mtd_affine *map, double u, double v,
                            double *x, double *y)
{
    double a   = 1 + map->m11 / 65536.0;
    double b   = map->m12 / 65536.0;
    double c   = map->m21 / 65536.0;
    double d   = 1 + map->m22 / 65536.0;
    double du  = u - variant->width / 2 - map->t1 / 256.0;
    double dv  = v - variant->height / 2 - map->t2 / 256.0;
    double det = a * d - b * c;

    *x = (d * du - b * dv) / det + variant->width / 2;
    *y = (a * dv - c * du) / det + variant->height / 2;
}

static void full_scene(const mtd_variant *variant, mtd_frame *frame, mtd_frame *reference1,
                       mtd_frame *reference2, mtd_affine *map1, mtd_affine *map2)
{
    static const int movers[][4] = {
        { 300, 200, 3, 0 }, { 900, 500, 5, 1 }, { 1500, 900, 12, 0 }, { 400, 600, 20, 1 },
        { 700, 100, 2, 1 }, { 1100, 300, 4, 0 },
    };
    int width  = variant->width;
    int height = variant->height;

    *frame      = frame_new(width, height);
    *reference1 = frame_new(width, height);
    *reference2 = frame_new(width, height);
    *map1 = (mtd_affine){ 66, -120, 120, 66, 256 * 6 + 40, -256 * 4 + 100 };
    *map2 = (mtd_affine){ 131, -240, 240, 131, 256 * 12 + 81, -256 * 8 + 199 };

    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            double x1, y1, x2, y2;

            reference_point(variant, map1, x, y, &x1, &y1);
            reference_point(variant, map2, x, y, &x2, &y2);
            frame->pixels[y * width + x]      = (uint8_t)world_value(x, y);
            reference1->pixels[y * width + x] = (uint8_t)world_value(x1, y1);
            reference2->pixels[y * width + x] = (uint8_t)world_value(x2, y2);
        }
    }

    /* clutter in the frame is changed, clutter in one reference is not */
    for (int c = 0; c < 3000; c++) {
        mtd_frame *target = c % 5 ? frame : reference1;
        int        size   = 1 + random_below(c % 3 ? 3 : 9);
        int        x      = random_below(width - size);
        int        y      = random_below(height - size);

        for (int j = 0; j < size; j++)
            for (int i = 0; i < size; i++)
                target->pixels[(y + j) * width + x + i] = 250;
    }

    /* movers, placed in each reference where the map sends their earlier place */
    for (size_t m = 0; m < sizeof movers / sizeof movers[0]; m++) {
        int x     = movers[m][0] * width / 1920;
        int y     = movers[m][1] * height / 1080;
        int speed = movers[m][2];
        int x1    = x - 2 * speed + map1->t1 / 256;
        int y1    = y + map1->t2 / 256;
        int x2    = x - 4 * speed + map2->t1 / 256;
        int y2    = y + map2->t2 / 256;

        for (int j = 0; j < MOVER_SIZE; j++) {
            for (int i = 0; i < MOVER_SIZE; i++) {
                int value = movers[m][3] ? 160 + (int)(hash2(i, j) % 90) : 230;

                frame->pixels[(y + j) * width + x + i]         = (uint8_t)value;
                reference1->pixels[(y1 + j) * width + x1 + i] = (uint8_t)value;
                reference2->pixels[(y2 + j) * width + x2 + i] = (uint8_t)value;
            }
        }
    }
}

static void test_full_frame_chain(void)
{
    mtd_variant       variant = variant_named('A');
    int               width   = variant.width;
    int               height  = variant.height;
    size_t            size    = (size_t)width * height;
    mtd_registers     regs;
    mtd_frame         frame, reference1, reference2;
    mtd_affine        map1, map2;
    uint8_t          *change  = zeroed(size);
    uint8_t          *median  = zeroed(size);
    uint8_t          *dilated = zeroed(size);
    uint8_t          *want_change  = zeroed(size);
    uint8_t          *want_median  = zeroed(size);
    uint8_t          *want_dilated = zeroed(size);
    mtd_box          *rules   = zeroed(size * sizeof(mtd_box));
    mtd_segment_trace trace;
    mtd_list          list;
    mtd_list          want;
    int               rules_count;
    int               overflow;
    int               where = 0;

    mtd_registers_default(&regs);
    full_scene(&variant, &frame, &reference1, &reference2, &map1, &map2);

    memset(&trace, 0, sizeof trace);
    trace.change  = change;
    trace.median  = median;
    trace.dilated = dilated;
    memset(&list, 0, sizeof list);
    mtd_segment_debug(&variant, &regs, &frame, &reference1, &map1, &reference2, &map2, &list, &trace);

    direct_change(&frame, &reference1, &map1, &reference2, &map2, regs.seg_threshold, want_change);
    direct_vote(want_change, want_median, width, height, (int)regs.median_window, (int)regs.median_votes);
    direct_vote(want_median, want_dilated, width, height, (int)regs.dilate_window, 1);
    check(masks_equal(change, want_change, width, height, &where), "change differs at %d", where);
    check(masks_equal(median, want_median, width, height, &where), "median differs at %d", where);
    check(masks_equal(dilated, want_dilated, width, height, &where), "dilation differs at %d", where);

    overflow = rules_label(want_dilated, width, height, variant.label_entries, rules, &rules_count);
    expected_list(rules, rules_count, overflow, &regs, &want);
    compare_lists(&list, &want, "full frame");
    printf("     full frame: %d boxes, %d emitted before the filter\n", list.total, rules_count);

    free(frame.pixels);
    free(reference1.pixels);
    free(reference2.pixels);
    free(change);
    free(median);
    free(dilated);
    free(want_change);
    free(want_median);
    free(want_dilated);
    free(rules);
}

static void test_full_frame_speed(void)
{
    static const char names[] = { 'A', 'B' };

    for (size_t n = 0; n < sizeof names; n++) {
        mtd_variant   variant = variant_named(names[n]);
        mtd_registers regs;
        mtd_frame     frame, reference1, reference2;
        mtd_affine    map1, map2;
        mtd_list      list;
        clock_t       start;
        double        seconds;

        mtd_registers_default(&regs);
        full_scene(&variant, &frame, &reference1, &reference2, &map1, &map2);
        regs.median_window = 7;
        regs.dilate_window = 7;

        start = clock();
        mtd_segment(&variant, &regs, &frame, &reference1, &map1, &reference2, &map2, &list);
        seconds = (double)(clock() - start) / CLOCKS_PER_SEC;

        printf("     %c: %d x %d segmented in %.0f ms of processor time\n",
               names[n], variant.width, variant.height, seconds * 1000);
        check(seconds < 0.5, "%c took %.3f s", names[n], seconds);

        free(frame.pixels);
        free(reference1.pixels);
        free(reference2.pixels);
    }
}

/* ----------------------------------------------------------------------------
 * Runner
 * ------------------------------------------------------------------------- */
typedef struct {
    const char *name;
    void      (*run)(void);
} test_case;

static const test_case tests[] = {
    { "identity_static",          test_identity_static },
    { "whole_pixel_translation",  test_whole_pixel_translation },
    { "bilinear_fractions",       test_bilinear_fractions },
    { "affine_warp",              test_affine_warp },
    { "outside_never_changed",    test_outside_never_changed },
    { "median_dilation",          test_median_dilation },
    { "mover_second_reference",   test_mover_second_reference },
    { "mover_speeds",             test_mover_speeds },
    { "label_shapes",             test_label_shapes },
    { "label_recycling",          test_label_recycling },
    { "label_random",             test_label_random },
    { "lattice",                  test_lattice },
    { "list_limit",               test_list_limit },
    { "comb",                     test_comb },
    { "full_frame_chain",         test_full_frame_chain },
    { "full_frame_speed",         test_full_frame_speed },
};

int main(void)
{
    int passed = 0;
    int failed = 0;

    for (size_t t = 0; t < sizeof tests / sizeof tests[0]; t++) {
        check_failures = 0;
        tests[t].run();
        if (check_failures) {
            printf("FAIL %s: %s (%d failed checks)\n", tests[t].name, check_message, check_failures);
            failed++;
        } else {
            printf("ok   %s\n", tests[t].name);
            passed++;
        }
        fflush(stdout);
    }

    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
