#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

#define BLOCKS 256
#define BITS 128
#define TABLE_BITS 24
#define TABLE_SIZE (1u << TABLE_BITS)
#define EMPTY UINT64_MAX

/* t[j][r] = s_{r+1}(j) - s_0(j): row of block j's bit in row block r + 1, relative to its row-0 check */
static int t[BLOCKS][3];
static uint64_t *table_key;
static uint32_t *table_value;

static int part(int u, int v)
{
    if (u == v)
        return 0;
    return u < v ? u * BITS + v : v * BITS + u;
}

static uint64_t pair_key(int x, int j, int k)
{
    uint64_t key = 0;
    for (int r = 0; r < 3; r++)
        key |= (uint64_t)part((x + t[j][r]) % BITS, (x + t[k][r]) % BITS) << (14 * r);
    return key;
}

static uint32_t slot(uint64_t key)
{
    return (uint32_t)((key * 0x9E3779B97F4A7C15ull) >> (64 - TABLE_BITS));
}

static void insert(uint64_t key, uint32_t value)
{
    uint32_t at = slot(key);
    while (table_key[at] != EMPTY) {
        if (table_key[at] == key) {
            /* two pairs with one XOR make a weight-4 codeword */
            printf("four %u %u\n", table_value[at], value);
            return;
        }
        at = (at + 1) & (TABLE_SIZE - 1);
    }
    table_key[at] = key;
    table_value[at] = value;
}

static int64_t lookup(uint64_t key)
{
    uint32_t at = slot(key);
    while (table_key[at] != EMPTY) {
        if (table_key[at] == key)
            return table_value[at];
        at = (at + 1) & (TABLE_SIZE - 1);
    }
    return -1;
}

/* XOR of the pairs {a, b} and {c, d} in one row block, as a key part; -1 if more than two rows remain */
static int merge(int a, int b, int c, int d)
{
    int rows[4] = {a, b, c, d};
    int left[4];
    int count = 0;
    for (int m = 0; m < 4; m++) {
        int found = -1;
        for (int n = 0; n < count; n++)
            if (left[n] == rows[m])
                found = n;
        if (found >= 0)
            left[found] = left[--count];
        else
            left[count++] = rows[m];
    }
    if (count == 0)
        return 0;
    if (count == 2)
        return part(left[0], left[1]);
    return -1;
}

int main(void)
{
    for (int j = 0; j < BLOCKS; j++)
        for (int r = 0; r < 3; r++)
            if (scanf("%d", &t[j][r]) != 1)
                return 2;

    table_key = malloc(sizeof(uint64_t) * TABLE_SIZE);
    table_value = malloc(sizeof(uint32_t) * TABLE_SIZE);
    if (!table_key || !table_value)
        return 2;
    for (uint32_t at = 0; at < TABLE_SIZE; at++)
        table_key[at] = EMPTY;

    /* a pair is two bits in blocks j < k that share row x of row block 0; value (j * 256 + k) * 128 + x */
    for (int j = 0; j < BLOCKS; j++)
        for (int k = j + 1; k < BLOCKS; k++)
            for (int x = 0; x < BITS; x++)
                insert(pair_key(x, j, k), (uint32_t)((j * BLOCKS + k) * BITS + x));
    fflush(stdout);

    long found = 0;

    /* first pair at x = 0; the second pair holds the bit that shares the first bit's check in
       the first row block where the first pair differs, the third pair is the XOR of both */
#pragma omp parallel for schedule(dynamic, 1) reduction(+ : found)
    for (int j0 = 0; j0 < BLOCKS; j0++) {
        for (int j1 = j0 + 1; j1 < BLOCKS; j1++) {
            int r1 = 0;
            while (r1 < 3 && t[j0][r1] == t[j1][r1])
                r1++;
            if (r1 == 3)
                continue;
            for (int j2 = 0; j2 < BLOCKS; j2++) {
                if (j2 == j0)
                    continue;
                int x2 = ((t[j0][r1] - t[j2][r1]) % BITS + BITS) % BITS;
                for (int j3 = 0; j3 < BLOCKS; j3++) {
                    if (j3 == j2 || (x2 == 0 && (j3 == j0 || j3 == j1)))
                        continue;
                    uint64_t key = 0;
                    int r;
                    for (r = 0; r < 3; r++) {
                        int merged = merge(t[j0][r], t[j1][r], (x2 + t[j2][r]) % BITS,
                                           (x2 + t[j3][r]) % BITS);
                        if (merged < 0)
                            break;
                        key |= (uint64_t)merged << (14 * r);
                    }
                    if (r < 3)
                        continue;
                    int64_t third = lookup(key);
                    if (third < 0)
                        continue;
                    found++;
#pragma omp critical
                    printf("six %d %d %d %d %d %lld\n", j0, j1, j2, j3, x2, (long long)third);
                }
            }
        }
    }
    fprintf(stderr, "hits %ld\n", found);
    return 0;
}
