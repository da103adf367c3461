/* ---------------------------------------------------------------------------
 * segmenter.h   segmenter stage access for verification
 * ------------------------------------------------------------------------- */
#ifndef MTD_SEGMENTER_H
#define MTD_SEGMENTER_H

#include <stdint.h>

#include "mtd_model.h"

/* ----------------------------------------------------------------------------
 * Stage trace
 * ------------------------------------------------------------------------- */

/* Every pointer is optional. Images are width * height bytes, row-major.
 * Masks hold 0 or 1. A warped value is 0 where its source is outside, and
 * inside holds bit 0 for reference 1 and bit 1 for reference 2. */
typedef struct {
    uint8_t *warp1;
    uint8_t *warp2;
    uint8_t *inside;
    uint8_t *change;
    uint8_t *median;
    uint8_t *dilated;
    mtd_box *emitted;          /* boxes in emission order, before shrink */
    int      emitted_max;
    int      emitted_count;    /* every emitted box, may exceed emitted_max */
    int      overflow;         /* label table ran out */
} mtd_segment_trace;

void mtd_segment_debug(const mtd_variant *variant, const mtd_registers *regs,
                       const mtd_frame *frame,
                       const mtd_frame *reference1, const mtd_affine *map1,
                       const mtd_frame *reference2, const mtd_affine *map2,
                       mtd_list *list, mtd_segment_trace *trace);

/* labels a dilated mask and builds the list, as the tail of mtd_segment */
void mtd_segment_mask(const mtd_variant *variant, const mtd_registers *regs,
                      const uint8_t *dilated, mtd_list *list,
                      mtd_segment_trace *trace);

/* ----------------------------------------------------------------------------
 * Blob labelling
 * ------------------------------------------------------------------------- */
typedef void (*mtd_blob_emit)(void *context, const mtd_box *box);

/* returns 1 when a run found no free label, else 0 */
int mtd_blobs_label(const uint8_t *mask, int width, int height,
                    int label_entries, mtd_blob_emit emit, void *context);

#endif
