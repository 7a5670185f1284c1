/* Kunzum-EDEC reference model */

#include "edec_model.h"

#include <string.h>

/* Normal CDF at z = -4 + j / 8, scaled to 4,095 and rounded */
const uint16_t edec_cdf_table[EDEC_CDF_POINTS] = {
       0,    0,    0,    1,    1,    2,    2,    4,
       6,    8,   12,   18,   25,   36,   50,   69,
      93,  124,  164,  213,  274,  346,  433,  534,
     650,  781,  928, 1089, 1263, 1449, 1643, 1844,
    2048, 2251, 2452, 2646, 2832, 3006, 3167, 3314,
    3445, 3561, 3662, 3749, 3821, 3882, 3931, 3971,
    4002, 4026, 4045, 4059, 4070, 4077, 4083, 4087,
    4089, 4091, 4093, 4093, 4094, 4094, 4095, 4095,
    4095
};

static int64_t floor_div256(int64_t value)
{
    if (value >= 0)
        return value / 256;
    return -((-value + 255) / 256);
}

static int clamp(int value, int low, int high)
{
    if (value < low)
        return low;
    if (value > high)
        return high;
    return value;
}

/* Record fields */

static uint64_t get_field(edec_bits128 bits, int lsb, int width)
{
    uint64_t value;

    if (lsb >= 64)
        value = bits.high >> (lsb - 64);
    else if (lsb + width <= 64)
        value = bits.low >> lsb;
    else
        value = (bits.low >> lsb) | (bits.high << (64 - lsb));
    return value & ((UINT64_C(1) << width) - 1);
}

static void set_field(edec_bits128 *bits, int lsb, int width, uint64_t value)
{
    uint64_t mask = (UINT64_C(1) << width) - 1;

    value &= mask;
    if (lsb >= 64) {
        bits->high = (bits->high & ~(mask << (lsb - 64))) | (value << (lsb - 64));
    } else if (lsb + width <= 64) {
        bits->low = (bits->low & ~(mask << lsb)) | (value << lsb);
    } else {
        bits->low = (bits->low & ~(mask << lsb)) | (value << lsb);
        bits->high = (bits->high & ~(mask >> (64 - lsb))) | (value >> (64 - lsb));
    }
}

#define WEIGHT_LSB 0
#define MEAN_LSB 36
#define INV_SCALE_LSB 84
#define RESERVED_LSB 126

void edec_record_unpack(edec_bits128 bits, edec_record *record)
{
    int i;

    for (i = 0; i < EDEC_COMPONENTS; i++) {
        int mean = (int)get_field(bits, MEAN_LSB + 16 * i, 16);

        record->weight[i] = (unsigned)get_field(bits, WEIGHT_LSB + 12 * i, 12);
        record->mean[i] = mean >= 32768 ? mean - 65536 : mean;
        record->inv_scale[i] = (unsigned)get_field(bits, INV_SCALE_LSB + 14 * i, 14);
    }
    record->reserved = (unsigned)get_field(bits, RESERVED_LSB, 2);
}

edec_bits128 edec_record_pack(const edec_record *record)
{
    edec_bits128 bits = {0, 0};
    int i;

    for (i = 0; i < EDEC_COMPONENTS; i++) {
        set_field(&bits, WEIGHT_LSB + 12 * i, 12, record->weight[i]);
        set_field(&bits, MEAN_LSB + 16 * i, 16, (uint64_t)(uint16_t)record->mean[i]);
        set_field(&bits, INV_SCALE_LSB + 14 * i, 14, record->inv_scale[i]);
    }
    set_field(&bits, RESERVED_LSB, 2, record->reserved);
    return bits;
}

/* Edge k at latent value k - 128.5, in units of 1/256 */
int32_t edec_edge_position(int edge)
{
    return 256 * edge - 32896;
}

int32_t edec_offset(int mean, unsigned inv_scale, int edge)
{
    int64_t distance = (int64_t)edec_edge_position(edge) - mean;

    return (int32_t)floor_div256(distance * (int64_t)inv_scale);
}

unsigned edec_cdf_pwl(int32_t offset)
{
    int32_t position;
    int segment;
    unsigned fraction;
    unsigned slope;

    if (offset < -EDEC_OFFSET_LIMIT)
        return edec_cdf_table[0];
    if (offset >= EDEC_OFFSET_LIMIT)
        return edec_cdf_table[EDEC_CDF_POINTS - 1];

    position = offset + EDEC_OFFSET_LIMIT;
    segment = position >> 5;
    fraction = (unsigned)position & 31u;
    slope = (unsigned)(edec_cdf_table[segment + 1] - edec_cdf_table[segment]);
    return edec_cdf_table[segment] + ((slope * fraction) >> 5);
}

uint32_t edec_mixture(const edec_record *record, const int32_t offset[EDEC_COMPONENTS])
{
    uint32_t sum = 0;
    uint32_t scaled;
    int i;

    for (i = 0; i < EDEC_COMPONENTS; i++)
        sum += (record->weight[i] * edec_cdf_pwl(offset[i])) >> 8;

    scaled = (sum * 255u) >> 8;
    return scaled > EDEC_SCALE_LIMIT ? EDEC_SCALE_LIMIT : scaled;
}

uint32_t edec_edge_value(const edec_record *record, int edge)
{
    int32_t offset[EDEC_COMPONENTS];
    int i;

    if (edge <= 0)
        return 0;
    if (edge >= EDEC_EDGES - 1)
        return EDEC_TOTAL;

    for (i = 0; i < EDEC_COMPONENTS; i++)
        offset[i] = edec_offset(record->mean[i], record->inv_scale[i], edge);
    return edec_mixture(record, offset) + (uint32_t)edge;
}

void edec_cdf(const edec_record *record, uint32_t cdf[EDEC_EDGES])
{
    int edge;

    for (edge = 0; edge < EDEC_EDGES; edge++)
        cdf[edge] = edec_edge_value(record, edge);
}

/* Window placement */

int edec_heaviest(const edec_record *record)
{
    int best = 0;
    int i;

    for (i = 1; i < EDEC_COMPONENTS; i++)
        if (record->weight[i] > record->weight[best])
            best = i;
    return best;
}

int edec_rounded_mean(int mean)
{
    return clamp((int)floor_div256((int64_t)mean + 128) + 128, 0, EDEC_SYMBOLS - 1);
}

int edec_first_base(const edec_record *record)
{
    int symbol = edec_rounded_mean(record->mean[edec_heaviest(record)]);

    return clamp(symbol - EDEC_MIDDLE_BIN, 0, EDEC_BASE_MAX);
}

/* Evaluate a pass as the array does, stepping z from the first edge */
void edec_window(const edec_record *record, int base, uint32_t value[EDEC_COLUMNS])
{
    int32_t first[EDEC_COMPONENTS];
    int32_t offset[EDEC_COMPONENTS];
    int column;
    int i;

    for (i = 0; i < EDEC_COMPONENTS; i++)
        first[i] = edec_offset(record->mean[i], record->inv_scale[i], base);

    for (column = 0; column < EDEC_COLUMNS; column++) {
        int edge = base + column;

        for (i = 0; i < EDEC_COMPONENTS; i++)
            offset[i] = first[i] + column * (int32_t)record->inv_scale[i];

        if (edge == 0)
            value[column] = 0;
        else if (edge == EDEC_EDGES - 1)
            value[column] = EDEC_TOTAL;
        else
            value[column] = edec_mixture(record, offset) + (uint32_t)edge;
    }
}

int edec_compare(const uint32_t value[EDEC_COLUMNS], uint32_t slot, int *column)
{
    int k;

    if (slot < value[0])
        return EDEC_MISS_BELOW;
    if (slot >= value[EDEC_COLUMNS - 1])
        return EDEC_MISS_ABOVE;

    for (k = 0; k < EDEC_COLUMNS - 2; k++)
        if (slot < value[k + 1])
            break;
    *column = k;
    return EDEC_HIT;
}

int edec_move_base(int base, int outcome)
{
    if (outcome == EDEC_MISS_BELOW)
        return clamp(base - EDEC_BINS_PER_PASS, 0, EDEC_BASE_MAX);
    if (outcome == EDEC_MISS_ABOVE)
        return clamp(base + EDEC_BINS_PER_PASS, 0, EDEC_BASE_MAX);
    return base;
}

/* Reissue passes until the slot falls inside the window */
void edec_search(const edec_record *record, uint32_t slot, edec_search_result *result)
{
    uint32_t value[EDEC_COLUMNS];
    int base = edec_first_base(record);
    int column = 0;
    int outcome;

    result->first_base = base;
    result->passes = 0;
    for (;;) {
        edec_window(record, base, value);
        result->passes++;
        outcome = edec_compare(value, slot, &column);
        if (outcome == EDEC_HIT)
            break;
        base = edec_move_base(base, outcome);
    }

    result->last_base = base;
    result->symbol = base + column;
    result->low = value[column];
    result->frequency = value[column + 1] - value[column];
}

/* rANS decoder */

uint16_t edec_stream_halfword(const uint64_t *word, size_t word_count, size_t index)
{
    size_t position = EDEC_HEADER_WORDS + index / 4;

    if (position >= word_count)
        return 0;
    return (uint16_t)(word[position] >> (16 * (index % 4)));
}

void edec_decoder_start(edec_decoder *decoder, const uint64_t *word, size_t word_count)
{
    int i;

    decoder->word = word;
    decoder->word_count = word_count;
    for (i = 0; i < EDEC_STATES; i++) {
        size_t position = (size_t)i / 2;
        uint64_t header = position < word_count ? word[position] : 0;

        decoder->state[i] = (uint32_t)(header >> (32 * (i % 2)));
    }
    decoder->halfwords_read = 0;
    decoder->latent_index = 0;
}

/* Decode one latent and return it as a signed value */
int edec_decode(edec_decoder *decoder, const edec_record *record, edec_search_result *result)
{
    unsigned index = decoder->latent_index % EDEC_STATES;
    uint32_t state = decoder->state[index];
    uint32_t slot = state & 0xFFFFu;
    uint64_t next;

    edec_search(record, slot, result);
    next = (uint64_t)result->frequency * (state >> 16) + slot - result->low;

    if (next < EDEC_STATE_LOW) {
        uint16_t halfword = edec_stream_halfword(decoder->word, decoder->word_count,
                                                 decoder->halfwords_read);

        next = (next << 16) | halfword;
        decoder->halfwords_read++;
    }

    decoder->state[index] = (uint32_t)next;
    decoder->latent_index++;
    return result->symbol - 128;
}

/* Latent count register */

/* Core reset; the APB reset leaves every field alone */
void edec_latent_count_reset(edec_latent_count *reg)
{
    reg->count = 0;
    reg->pending = 0;
    reg->each = 0;
}

/* CTRL.COUNT_EACH: with it set, a stream starts only on a count of its own */
void edec_latent_count_each(edec_latent_count *reg, int each)
{
    reg->each = each != 0;
}

/*
 * One clk cycle in which the core may take a LATENT_COUNT write and the decoder may be ready to take a word 0
 * (RUN set, no stream in progress, word 0 at the buffer's head). Both are judged by the register as it was
 * before the cycle. Sets *taken to the count of the stream that starts, or 0 if none starts, and returns 1 if
 * the write ends with apb_pslverr.
 */
int edec_latent_count_cycle(edec_latent_count *reg, int write, uint32_t value, int start, uint32_t *taken)
{
    int refused = write && reg->pending;
    int started = start && reg->count != 0 && (!reg->each || reg->pending);

    *taken = started ? reg->count : 0;

    if (started)
        reg->pending = 0;

    if (write && !refused) {
        reg->count = value & EDEC_LATENT_COUNT_MASK;
        reg->pending = reg->count != 0;
    }

    return refused;
}

/* A write in a cycle without a stream start */
int edec_latent_count_write(edec_latent_count *reg, uint32_t value)
{
    uint32_t taken;

    return edec_latent_count_cycle(reg, 1, value, 0, &taken);
}

/* A stream start in a cycle without a write; returns the stream's count, or 0 if no stream can start */
uint32_t edec_latent_count_take(edec_latent_count *reg)
{
    uint32_t taken;

    edec_latent_count_cycle(reg, 0, 0, 1, &taken);
    return taken;
}

/* rANS encoder */

static void put_halfword(uint64_t *word, size_t index, uint16_t halfword)
{
    size_t position = EDEC_HEADER_WORDS + index / 4;
    int shift = 16 * (int)(index % 4);

    word[position] = (word[position] & ~(UINT64_C(0xFFFF) << shift)) | ((uint64_t)halfword << shift);
}

/* Encode in reverse latent order, so the decoder reads halfwords in reverse push order */
size_t edec_encode(const edec_record *record, const uint8_t *symbol, size_t latent_count,
                   uint64_t *word, size_t word_capacity)
{
    uint32_t state[EDEC_STATES];
    size_t pushed = 0;
    size_t n;
    size_t i;

    if (word_capacity < EDEC_STREAM_WORDS_MAX(latent_count))
        return 0;
    memset(word, 0, EDEC_STREAM_WORDS_MAX(latent_count) * sizeof *word);
    for (i = 0; i < EDEC_STATES; i++)
        state[i] = EDEC_STATE_LOW;

    for (n = latent_count; n-- > 0;) {
        uint32_t low = edec_edge_value(&record[n], symbol[n]);
        uint32_t frequency = edec_edge_value(&record[n], symbol[n] + 1) - low;
        uint64_t x = state[n % EDEC_STATES];

        while (x >= ((uint64_t)frequency << 16)) {
            put_halfword(word, pushed++, (uint16_t)x);
            x >>= 16;
        }
        x = ((x / frequency) << 16) + x % frequency + low;
        state[n % EDEC_STATES] = (uint32_t)x;
    }

    /* Reverse the halfwords into read order */
    for (i = 0; i < pushed / 2; i++) {
        uint16_t first = edec_stream_halfword(word, word_capacity, i);
        uint16_t last = edec_stream_halfword(word, word_capacity, pushed - 1 - i);

        put_halfword(word, i, last);
        put_halfword(word, pushed - 1 - i, first);
    }

    word[0] = (uint64_t)state[0] | ((uint64_t)state[1] << 32);
    word[1] = (uint64_t)state[2] | ((uint64_t)state[3] << 32);
    return EDEC_HEADER_WORDS + (pushed + 3) / 4;
}

/* Deterministic random numbers (xorshift64*) */

uint64_t edec_random_seed(uint64_t seed)
{
    uint64_t state = (seed + 1) * UINT64_C(0x9E3779B97F4A7C15);

    return state != 0 ? state : 1;
}

uint64_t edec_random_next(uint64_t *state)
{
    uint64_t x = *state;

    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    *state = x;
    return x * UINT64_C(2685821657736338717);
}

uint32_t edec_random_below(uint64_t *state, uint32_t limit)
{
    return (uint32_t)(((edec_random_next(state) >> 32) * (uint64_t)limit) >> 32);
}

int edec_random_range(uint64_t *state, int low, int high)
{
    return low + (int)edec_random_below(state, (uint32_t)(high - low + 1));
}
