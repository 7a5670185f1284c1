/* Kunzum-EDEC reference model */

#ifndef EDEC_MODEL_H
#define EDEC_MODEL_H

#include <stddef.h>
#include <stdint.h>

/* Array size */
#ifndef EDEC_COLUMNS
#define EDEC_COLUMNS 10
#endif

#define EDEC_BINS_PER_PASS (EDEC_COLUMNS - 1)
#define EDEC_MIDDLE_BIN ((EDEC_COLUMNS - 2) / 2)

/* Alphabet and edges */
#define EDEC_SYMBOLS 256
#define EDEC_EDGES 257
#define EDEC_BASE_MAX (EDEC_EDGES - EDEC_COLUMNS)
#define EDEC_MAX_PASSES ((EDEC_SYMBOLS + EDEC_BINS_PER_PASS - 1) / EDEC_BINS_PER_PASS)

/* Record fields */
#define EDEC_COMPONENTS 3
#define EDEC_WEIGHT_MAX 4095
#define EDEC_INV_SCALE_MAX 16383

/* Offsets and CDF values */
#define EDEC_CDF_POINTS 65
#define EDEC_OFFSET_LIMIT 1024
#define EDEC_SCALE_LIMIT 65280u
#define EDEC_TOTAL 65536u

/* rANS states and stream layout */
#define EDEC_STATES 4
#define EDEC_STATE_LOW 65536u
#define EDEC_HEADER_WORDS 2
#define EDEC_STREAM_WORDS_MAX(latents) (EDEC_HEADER_WORDS + ((latents) + 3) / 4)

/* LATENT_COUNT register */
#define EDEC_LATENT_COUNT_MASK 0xFFFFFu

typedef char edec_columns_in_range[(EDEC_COLUMNS >= 4 && EDEC_COLUMNS <= 10) ? 1 : -1];

/* Record bits 63:0 and 127:64 */
typedef struct {
    uint64_t low;
    uint64_t high;
} edec_bits128;

typedef struct {
    unsigned weight[EDEC_COMPONENTS];
    int mean[EDEC_COMPONENTS];
    unsigned inv_scale[EDEC_COMPONENTS];
    unsigned reserved;
} edec_record;

enum edec_outcome {
    EDEC_HIT,
    EDEC_MISS_BELOW,
    EDEC_MISS_ABOVE
};

typedef struct {
    int symbol;
    int passes;
    int first_base;
    int last_base;
    uint32_t low;
    uint32_t frequency;
} edec_search_result;

typedef struct {
    const uint64_t *word;
    size_t word_count;
    uint32_t state[EDEC_STATES];
    size_t halfwords_read;
    uint32_t latent_index;
} edec_decoder;

/* LATENT_COUNT and STATUS.COUNT_PENDING, as the core holds them */
typedef struct {
    uint32_t count;
    int pending;
    int each;
} edec_latent_count;

extern const uint16_t edec_cdf_table[EDEC_CDF_POINTS];

/* Record format */
void edec_record_unpack(edec_bits128 bits, edec_record *record);
edec_bits128 edec_record_pack(const edec_record *record);

/* Arithmetic */
int32_t edec_edge_position(int edge);
int32_t edec_offset(int mean, unsigned inv_scale, int edge);
unsigned edec_cdf_pwl(int32_t offset);
uint32_t edec_mixture(const edec_record *record, const int32_t offset[EDEC_COMPONENTS]);
uint32_t edec_edge_value(const edec_record *record, int edge);
void edec_cdf(const edec_record *record, uint32_t cdf[EDEC_EDGES]);

/* Window placement and compare */
int edec_heaviest(const edec_record *record);
int edec_rounded_mean(int mean);
int edec_first_base(const edec_record *record);
void edec_window(const edec_record *record, int base, uint32_t value[EDEC_COLUMNS]);
int edec_compare(const uint32_t value[EDEC_COLUMNS], uint32_t slot, int *column);
int edec_move_base(int base, int outcome);
void edec_search(const edec_record *record, uint32_t slot, edec_search_result *result);

/* rANS decoder */
uint16_t edec_stream_halfword(const uint64_t *word, size_t word_count, size_t index);
void edec_decoder_start(edec_decoder *decoder, const uint64_t *word, size_t word_count);
int edec_decode(edec_decoder *decoder, const edec_record *record, edec_search_result *result);

/* Latent count register */
void edec_latent_count_reset(edec_latent_count *reg);
void edec_latent_count_each(edec_latent_count *reg, int each);
int edec_latent_count_cycle(edec_latent_count *reg, int write, uint32_t value, int start, uint32_t *taken);
int edec_latent_count_write(edec_latent_count *reg, uint32_t value);
uint32_t edec_latent_count_take(edec_latent_count *reg);

/* rANS encoder */
size_t edec_encode(const edec_record *record, const uint8_t *symbol, size_t latent_count,
                   uint64_t *word, size_t word_capacity);

/* Deterministic random numbers */
uint64_t edec_random_seed(uint64_t seed);
uint64_t edec_random_next(uint64_t *state);
uint32_t edec_random_below(uint64_t *state, uint32_t limit);
int edec_random_range(uint64_t *state, int low, int high);

#endif
