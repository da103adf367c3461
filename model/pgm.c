/* ---------------------------------------------------------------------------
 * pgm.c   8-bit binary PGM read and write
 * ------------------------------------------------------------------------- */
#include <ctype.h>
#include <stdio.h>
#include <stdlib.h>

#include "pgm.h"

/* ----------------------------------------------------------------------------
 * Header fields
 * ------------------------------------------------------------------------- */
static int read_field(FILE *file, long *value)
{
    int ch = fgetc(file);

    for (;;) {
        while (ch != EOF && isspace(ch))
            ch = fgetc(file);
        if (ch != '#')
            break;
        while (ch != EOF && ch != '\n')
            ch = fgetc(file);
    }
    if (ch == EOF || !isdigit(ch))
        return -1;

    *value = 0;
    while (ch != EOF && isdigit(ch)) {
        if (*value > 1000000)
            return -1;
        *value = *value * 10 + (ch - '0');
        ch = fgetc(file);
    }

    /* Exactly one whitespace byte ends the last field before the raster. */
    if (ch == EOF || !isspace(ch))
        return -1;
    return 0;
}

/* ----------------------------------------------------------------------------
 * Read
 * ------------------------------------------------------------------------- */
int pgm_read(const char *path, mtd_frame *frame)
{
    FILE *file = fopen(path, "rb");
    long  width, height, maxval;
    size_t size;

    frame->pixels = NULL;
    if (!file) {
        fprintf(stderr, "%s: cannot open\n", path);
        return -1;
    }

    if (fgetc(file) != 'P' || fgetc(file) != '5') {
        fprintf(stderr, "%s: not a binary PGM (P5)\n", path);
        fclose(file);
        return -1;
    }
    if (read_field(file, &width) || read_field(file, &height) || read_field(file, &maxval)
        || width < 1 || height < 1) {
        fprintf(stderr, "%s: bad PGM header\n", path);
        fclose(file);
        return -1;
    }
    if (maxval != 255) {
        fprintf(stderr, "%s: maxval %ld, only 255 is accepted\n", path, maxval);
        fclose(file);
        return -1;
    }

    size = (size_t)width * (size_t)height;
    frame->pixels = malloc(size);
    if (!frame->pixels) {
        fprintf(stderr, "%s: out of memory\n", path);
        fclose(file);
        return -1;
    }
    if (fread(frame->pixels, 1, size, file) != size) {
        fprintf(stderr, "%s: raster shorter than %ld x %ld\n", path, width, height);
        free(frame->pixels);
        frame->pixels = NULL;
        fclose(file);
        return -1;
    }

    fclose(file);
    frame->width  = (int)width;
    frame->height = (int)height;
    return 0;
}

/* ----------------------------------------------------------------------------
 * Write
 * ------------------------------------------------------------------------- */
int pgm_write(const char *path, const mtd_frame *frame)
{
    FILE  *file = fopen(path, "wb");
    size_t size = (size_t)frame->width * (size_t)frame->height;
    size_t written;

    if (!file) {
        fprintf(stderr, "%s: cannot create\n", path);
        return -1;
    }
    fprintf(file, "P5\n%d %d\n255\n", frame->width, frame->height);
    written = fwrite(frame->pixels, 1, size, file);
    if (fclose(file) != 0 || written != size) {
        fprintf(stderr, "%s: write failed\n", path);
        return -1;
    }
    return 0;
}

void pgm_free(mtd_frame *frame)
{
    free(frame->pixels);
    frame->pixels = NULL;
}
