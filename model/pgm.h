/* ---------------------------------------------------------------------------
 * pgm.h   8-bit binary PGM read and write
 * ------------------------------------------------------------------------- */
#ifndef PGM_H
#define PGM_H

#include "mtd_model.h"

/* returns 0, or -1 with a message on stderr; pixels are allocated */
int  pgm_read(const char *path, mtd_frame *frame);
int  pgm_write(const char *path, const mtd_frame *frame);
void pgm_free(mtd_frame *frame);

#endif
