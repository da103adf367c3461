/* ---------------------------------------------------------------------------
 * segmenter.c   warp, change mask, filters and detection list
 * ------------------------------------------------------------------------- */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "mtd_model.h"
#include "segmenter.h"

#define MATRIX_LIMIT       (1 << 17)
#define TRANSLATION_LIMIT  (1 << 19)

typedef struct {
    mtd_list          *list;
    mtd_segment_trace *trace;
    int                radius;
    uint32_t           box_min;
} list_builder;

/* ----------------------------------------------------------------------------
 * Helpers
 * ------------------------------------------------------------------------- */

/* C leaves >> of a negative value to the implementation, so floor it here */
static int64_t shift_floor(int64_t value, int bits)
{
    if (value >= 0)
        return value >> bits;
    return -((-value - 1) >> bits) - 1;
}

static void *allocate(size_t size)
{
    void *memory = malloc(size ? size : 1);

    if (!memory) {
        fprintf(stderr, "segmenter: out of memory\n");
        abort();
    }
    return memory;
}

static int window_radius(uint32_t window, const char *name)
{
    if (window < 3 || window > 11 || window % 2 == 0) {
        fprintf(stderr, "segmenter: %s %u is not an odd window from 3 to 11\n", name, window);
        abort();
    }
    return (int)(window - 1) / 2;
}

static int map_in_range(const mtd_affine *map)
{
    const int32_t matrix[4] = { map->m11, map->m12, map->m21, map->m22 };

    for (int i = 0; i < 4; i++)
        if (matrix[i] < -MATRIX_LIMIT || matrix[i] >= MATRIX_LIMIT)
            return 0;
    return map->t1 >= -TRANSLATION_LIMIT && map->t1 < TRANSLATION_LIMIT &&
           map->t2 >= -TRANSLATION_LIMIT && map->t2 < TRANSLATION_LIMIT;
}

static void check_frame(const mtd_variant *variant, const mtd_frame *frame, const char *name)
{
    if (!frame || !frame->pixels ||
        frame->width != variant->width || frame->height != variant->height) {
        fprintf(stderr, "segmenter: %s does not match the %d x %d variant\n",
                name, variant->width, variant->height);
        abort();
    }
}

/* ----------------------------------------------------------------------------
 * Warp and change mask
 * ------------------------------------------------------------------------- */
static int warp_pixel(const mtd_frame *reference, const mtd_affine *map,
                      int64_t column, int64_t row, int *value)
{
    int            width = reference->width;
    int64_t        u     = 256 * column + shift_floor(map->m11 * column + map->m12 * row, 8) + map->t1;
    int64_t        v     = 256 * row + shift_floor(map->m21 * column + map->m22 * row, 8) + map->t2;
    int64_t        u0    = shift_floor(u, 8) + width / 2;
    int64_t        v0    = shift_floor(v, 8) + reference->height / 2;
    int            fu    = (int)(shift_floor(u, 4) - 16 * shift_floor(u, 8));
    int            fv    = (int)(shift_floor(v, 4) - 16 * shift_floor(v, 8));
    const uint8_t *p;
    int            top, bottom;

    if (u0 < 0 || u0 > width - 2 || v0 < 0 || v0 > reference->height - 2)
        return 0;

    p      = reference->pixels + v0 * width + u0;
    top    = p[0] * (16 - fu) + p[1] * fu;
    bottom = p[width] * (16 - fu) + p[width + 1] * fu;
    *value = (top * (16 - fv) + bottom * fv + 128) >> 8;
    return 1;
}

static void change_mask(const mtd_variant *variant, const mtd_registers *regs,
                        const mtd_frame *frame,
                        const mtd_frame *reference1, const mtd_affine *map1,
                        const mtd_frame *reference2, const mtd_affine *map2,
                        uint8_t *change, mtd_segment_trace *trace)
{
    int width  = variant->width;
    int height = variant->height;

    for (int y = 0; y < height; y++) {
        int64_t row = y - height / 2;

        for (int x = 0; x < width; x++) {
            int64_t column  = x - width / 2;
            size_t  index   = (size_t)y * width + x;
            int     pixel   = frame->pixels[index];
            int     value1  = 0;
            int     value2  = 0;
            int     inside1 = warp_pixel(reference1, map1, column, row, &value1);
            int     inside2 = warp_pixel(reference2, map2, column, row, &value2);
            int     diff1   = pixel > value1 ? pixel - value1 : value1 - pixel;
            int     diff2   = pixel > value2 ? pixel - value2 : value2 - pixel;

            change[index] = inside1 && inside2 &&
                            (uint32_t)diff1 > regs->seg_threshold &&
                            (uint32_t)diff2 > regs->seg_threshold;

            if (trace) {
                if (trace->warp1)  trace->warp1[index]  = (uint8_t)value1;
                if (trace->warp2)  trace->warp2[index]  = (uint8_t)value2;
                if (trace->inside) trace->inside[index] = (uint8_t)(inside1 | inside2 << 1);
            }
        }
    }
}

/* ----------------------------------------------------------------------------
 * Window vote
 * ------------------------------------------------------------------------- */

/* Count the set pixels of each (2 radius + 1) square with a running column
 * sum, so the cost does not grow with the window. */
static void window_vote(const uint8_t *input, uint8_t *output, int width, int height,
                        int radius, uint32_t votes)
{
    uint16_t *columns = allocate((size_t)width * sizeof(uint16_t));

    memset(columns, 0, (size_t)width * sizeof(uint16_t));
    for (int y = 0; y <= radius && y < height; y++)
        for (int x = 0; x < width; x++)
            columns[x] += input[(size_t)y * width + x];

    for (int y = 0; y < height; y++) {
        uint8_t *out = output + (size_t)y * width;
        uint32_t sum = 0;
        int      add = y + radius + 1;
        int      sub = y - radius;

        for (int x = 0; x <= radius && x < width; x++)
            sum += columns[x];

        for (int x = 0; x < width; x++) {
            out[x] = sum >= votes;
            if (x + radius + 1 < width)
                sum += columns[x + radius + 1];
            if (x - radius >= 0)
                sum -= columns[x - radius];
        }

        /* slide the column sums one row down */
        if (add < height)
            for (int x = 0; x < width; x++)
                columns[x] += input[(size_t)add * width + x];
        if (sub >= 0)
            for (int x = 0; x < width; x++)
                columns[x] -= input[(size_t)sub * width + x];
    }

    free(columns);
}

/* ----------------------------------------------------------------------------
 * Detection list
 * ------------------------------------------------------------------------- */
static void shrink_axis(int *low, int *high, int radius)
{
    int inner_low  = *low + radius;
    int inner_high = *high - radius;

    if (inner_low > inner_high) {
        inner_low  = (*low + *high) / 2;
        inner_high = inner_low;
    }
    *low  = inner_low;
    *high = inner_high;
}

static void list_add(void *context, const mtd_box *emitted)
{
    list_builder *builder = context;
    mtd_box       box     = *emitted;
    mtd_list     *list    = builder->list;

    if (builder->trace) {
        mtd_segment_trace *trace = builder->trace;

        if (trace->emitted && trace->emitted_count < trace->emitted_max)
            trace->emitted[trace->emitted_count] = box;
        trace->emitted_count++;
    }

    shrink_axis(&box.x0, &box.x1, builder->radius);
    shrink_axis(&box.y0, &box.y1, builder->radius);

    if ((uint32_t)(box.x1 - box.x0 + 1) < builder->box_min ||
        (uint32_t)(box.y1 - box.y0 + 1) < builder->box_min)
        return;

    if (list->count < MTD_LIST_MAX)
        list->boxes[list->count++] = box;
    if (list->total < 65535)
        list->total++;
}

void mtd_segment_mask(const mtd_variant *variant, const mtd_registers *regs,
                      const uint8_t *dilated, mtd_list *list,
                      mtd_segment_trace *trace)
{
    list_builder builder;
    int          overflow;

    builder.list    = list;
    builder.trace   = trace;
    builder.radius  = window_radius(regs->dilate_window, "dilate_window");
    builder.box_min = regs->seg_box_min;

    list->count = 0;
    list->total = 0;
    list->flags &= ~(MTD_FLAG_TRUNCATED | MTD_FLAG_TABLE_OVERFLOW);
    memset(list->boxes, 0, sizeof list->boxes);
    if (trace) {
        trace->emitted_count = 0;
        trace->overflow      = 0;
    }

    overflow = mtd_blobs_label(dilated, variant->width, variant->height,
                               variant->label_entries, list_add, &builder);

    if (overflow)
        list->flags |= MTD_FLAG_TABLE_OVERFLOW;
    if (list->total > MTD_LIST_MAX)
        list->flags |= MTD_FLAG_TRUNCATED;
    if (trace)
        trace->overflow = overflow;
}

/* ----------------------------------------------------------------------------
 * Segmenter
 * ------------------------------------------------------------------------- */
void mtd_segment_debug(const mtd_variant *variant, const mtd_registers *regs,
                       const mtd_frame *frame,
                       const mtd_frame *reference1, const mtd_affine *map1,
                       const mtd_frame *reference2, const mtd_affine *map2,
                       mtd_list *list, mtd_segment_trace *trace)
{
    size_t   size          = (size_t)variant->width * variant->height;
    int      median_radius = window_radius(regs->median_window, "median_window");
    int      dilate_radius = window_radius(regs->dilate_window, "dilate_window");
    uint8_t *change        = trace && trace->change  ? trace->change  : allocate(size);
    uint8_t *median        = trace && trace->median  ? trace->median  : allocate(size);
    uint8_t *dilated       = trace && trace->dilated ? trace->dilated : allocate(size);

    check_frame(variant, frame, "frame");
    check_frame(variant, reference1, "reference 1");
    check_frame(variant, reference2, "reference 2");
    if (!map_in_range(map1) || !map_in_range(map2)) {
        fprintf(stderr, "segmenter: map outside its 18-bit or 20-bit range\n");
        abort();
    }

    change_mask(variant, regs, frame, reference1, map1, reference2, map2, change, trace);
    window_vote(change, median, variant->width, variant->height, median_radius, regs->median_votes);
    window_vote(median, dilated, variant->width, variant->height, dilate_radius, 1);
    mtd_segment_mask(variant, regs, dilated, list, trace);

    if (!(trace && trace->change))   free(change);
    if (!(trace && trace->median))   free(median);
    if (!(trace && trace->dilated))  free(dilated);
}

void mtd_segment(const mtd_variant *variant, const mtd_registers *regs,
                 const mtd_frame *frame,
                 const mtd_frame *reference1, const mtd_affine *map1,
                 const mtd_frame *reference2, const mtd_affine *map2,
                 mtd_list *list)
{
    mtd_segment_debug(variant, regs, frame, reference1, map1, reference2, map2, list, NULL);
}
