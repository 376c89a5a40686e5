/* Image store write queue bound */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define UNITS 8
#define MACROS 8
#define MAX_DEPTH 8

/* A state is one macro's queue count and, for each unit, the writes it makes before its next write to that macro.
   Units are interchangeable, so the distances are kept sorted and numbered. */
static int lanes;
static int depth;
static int shape_count;
static int shapes[7000][UNITS];
static int shape_index[1 << (3 * UNITS)];
static int visited[MAX_DEPTH + 1][7000];
static int parent[MAX_DEPTH + 1][7000];
static int parent_writes[MAX_DEPTH + 1][7000][UNITS];
static int queue_states[(MAX_DEPTH + 1) * 7000];

static int key_of(const int *distance)
{
  int key = 0;
  for (int unit = 0; unit < UNITS; unit++)
    key = key * MACROS + distance[unit];
  return key;
}

static void list_shapes(int unit, int low, int *distance)
{
  if (unit == UNITS) {
    memcpy(shapes[shape_count], distance, sizeof(int) * UNITS);
    shape_index[key_of(distance)] = shape_count++;
    return;
  }
  for (int value = low; value < MACROS; value++) {
    distance[unit] = value;
    list_shapes(unit + 1, value, distance);
  }
}

static int compare_ints(const void *a, const void *b)
{
  return *(const int *)a - *(const int *)b;
}

static int stall_found;
static int stall_count;
static int stall_shape;
static int stall_writes[UNITS];
static int head;
static int tail;

/* Try every split of one lane cycle's writes over the units */
static void step(int count, int shape, int unit, int left, int *writes)
{
  if (stall_found)
    return;
  if (unit < UNITS) {
    for (int taken = 0; taken <= left; taken++) {
      writes[unit] = taken;
      step(count, shape, unit + 1, left - taken, writes);
    }
    return;
  }

  int arrivals = 0;
  int distance[UNITS];
  for (int u = 0; u < UNITS; u++) {
    int before = shapes[shape][u];
    if (writes[u] > before)
      arrivals++;
    distance[u] = ((before - writes[u]) % MACROS + MACROS) % MACROS;
  }

  int busy = count > 0;
  if (arrivals > depth - count + busy) {
    stall_found = 1;
    stall_count = count;
    stall_shape = shape;
    memcpy(stall_writes, writes, sizeof stall_writes);
    return;
  }

  int next_count = count - ((busy || arrivals > 0) ? 1 : 0) + arrivals;
  qsort(distance, UNITS, sizeof(int), compare_ints);
  int next_shape = shape_index[key_of(distance)];
  if (!visited[next_count][next_shape]) {
    visited[next_count][next_shape] = 1;
    parent[next_count][next_shape] = count * 7000 + shape;
    memcpy(parent_writes[next_count][next_shape], writes, sizeof(int) * UNITS);
    queue_states[tail++] = next_count * 7000 + next_shape;
  }
}

static void print_state(const char *label, int count, int shape, const int *writes)
{
  printf("  %s: queue count %d, writes before each unit's next write to the macro:", label, count);
  for (int u = 0; u < UNITS; u++)
    printf(" %d", shapes[shape][u]);
  if (writes) {
    printf("; lane cycle writes per unit:");
    for (int u = 0; u < UNITS; u++)
      printf(" %d", writes[u]);
  }
  printf("\n");
}

static void print_trace(int count, int shape)
{
  int chain[(MAX_DEPTH + 1) * 7000];
  int length = 0;
  int state = count * 7000 + shape;
  while (parent[state / 7000][state % 7000] >= 0) {
    chain[length++] = state;
    state = parent[state / 7000][state % 7000];
  }
  print_state("start", state / 7000, state % 7000, NULL);
  for (int i = length - 1; i >= 0; i--)
    print_state("after", chain[i] / 7000, chain[i] % 7000, parent_writes[chain[i] / 7000][chain[i] % 7000]);
}

int main(int argc, char **argv)
{
  if (argc != 3) {
    fprintf(stderr, "usage: %s LANES DEPTH\n", argv[0]);
    return 2;
  }
  lanes = atoi(argv[1]);
  depth = atoi(argv[2]);
  if (lanes < 1 || lanes > 7 || depth < 1 || depth > MAX_DEPTH) {
    fprintf(stderr, "queue: LANES must be 1 to 7 and DEPTH 1 to %d\n", MAX_DEPTH);
    return 2;
  }

  int distance[UNITS];
  list_shapes(0, 0, distance);
  printf("queue: %d lanes, depth %d, %d unit alignments\n", lanes, depth, shape_count);

  /* Start from an empty queue with the units in any alignment */
  for (int shape = 0; shape < shape_count; shape++) {
    visited[0][shape] = 1;
    parent[0][shape] = -1;
    queue_states[tail++] = shape;
  }

  int writes[UNITS];
  int deepest = 0;
  while (head < tail && !stall_found) {
    int state = queue_states[head++];
    int count = state / 7000;
    int shape = state % 7000;
    if (count > deepest)
      deepest = count;
    step(count, shape, 0, lanes, writes);
  }

  printf("queue: %d states reached, deepest queue count %d\n", tail, deepest);
  if (stall_found) {
    printf("queue: FULL (a lane cycle finds the queue full)\n");
    print_trace(stall_count, stall_shape);
    print_state("stalls", stall_count, stall_shape, stall_writes);
    return 1;
  }
  printf("queue: NEVER FULL\n");
  return 0;
}
