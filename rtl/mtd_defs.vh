// ---------------------------------------------------------------------------
// mtd_defs.vh   field layout of the core records
// ---------------------------------------------------------------------------
`ifndef MTD_DEFS_VH
`define MTD_DEFS_VH

// ===========================================================================
// Pixel stream word
// ===========================================================================
`define STREAM_PIXEL         7:0
`define STREAM_SOF           8
`define STREAM_EOL           9
`define STREAM_EOF           10
`define STREAM_GOOD          11
`define STREAM_WIDTH         12

// ===========================================================================
// Configuration snapshot, taken at each start of frame
// ===========================================================================
`define CFG_TEXTURE_MIN      15:0
`define CFG_UNIQUENESS       20:16
`define CFG_FIT_SEED         52:21
`define CFG_FIT_HYPOTHESES   68:53
`define CFG_FIT_AREA_MIN     84:69
`define CFG_FIT_INLIER_THR   92:85
`define CFG_FIT_PAIRS_MIN    103:93
`define CFG_FIT_INLIERS_MIN  114:104
`define CFG_SEG_DISTANCE     117:115
`define CFG_SEG_THRESHOLD    125:118
`define CFG_MEDIAN_WINDOW    128:126
`define CFG_MEDIAN_VOTES     134:129
`define CFG_DILATE_WINDOW    138:135
`define CFG_SEG_BOX_MIN      149:139
`define CFG_GENERATION       157:150
`define CFG_WIDTH            160

// ===========================================================================
// Pair bank descriptor, matcher to fitter
// ===========================================================================
`define BANK_TAG             15:0
`define BANK_GOOD            16
`define BANK_COUNT           27:17
`define BANK_TIME            59:28
`define BANK_CONFIG          219:60
`define BANK_WIDTH           220

// ===========================================================================
// Affine map: m11 m12 m21 m22 (18 bits, 2^-16), t1 t2 (20 bits, 1/256 px)
// ===========================================================================
`define AFFINE_M11           17:0
`define AFFINE_M12           35:18
`define AFFINE_M21           53:36
`define AFFINE_M22           71:54
`define AFFINE_T1            91:72
`define AFFINE_T2            111:92
`define AFFINE_WIDTH         112

// ===========================================================================
// Fit result
// ===========================================================================
`define FIT_VALID            0
`define FIT_PAIRS            11:1
`define FIT_INLIERS          22:12
`define FIT_BEST_INDEX       38:23
`define FIT_BEST_SCORE       70:39
`define FIT_MOTION           182:71
`define FIT_WIDTH            183

// ===========================================================================
// Motion record, fitter to segmenter
// ===========================================================================
`define MOTION_TAG           15:0
`define MOTION_TIME          47:16
`define MOTION_CONFIG        207:48
`define MOTION_FIT           390:208
`define MOTION_DISTANCE      393:391
`define MOTION_MAP1          505:394
`define MOTION_MAP2          617:506
`define MOTION_WIDTH         618

`endif
