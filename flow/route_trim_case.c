/* Test load for flow/route_trim.c: eight threads fill their heaps with small blocks, free all but one in
 * 64 (so that no heap can shrink from its top), and wait. It prints its resident memory after the frees
 * and again after the wait, in MB. */
#include <pthread.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>

#define THREADS 8
#define BLOCKS 40000

static long resident_mb(void)
{
  FILE *stream = fopen("/proc/self/status", "r");
  char line[256];
  long value = -1;
  while (stream && fgets(line, sizeof line, stream))
    if (strncmp(line, "VmRSS:", 6) == 0)
      value = strtol(line + 6, NULL, 10) / 1024;
  if (stream)
    fclose(stream);
  return value;
}

static pthread_barrier_t freed;

static void *fill(void *seed_pointer)
{
  unsigned seed = (unsigned)(size_t)seed_pointer;
  char **blocks = malloc(sizeof(char *) * BLOCKS);
  for (int i = 0; i < BLOCKS; ++i) {
    size_t size = 256 + rand_r(&seed) % 1536;
    blocks[i] = malloc(size);
    memset(blocks[i], i, size);
  }
  for (int i = 0; i < BLOCKS; ++i)
    if (i % 64 != 63)
      free(blocks[i]);
  pthread_barrier_wait(&freed);
  pthread_barrier_wait(&freed);
  return NULL;
}

int main(int argc, char **argv)
{
  int wait = argc > 1 ? atoi(argv[1]) : 3;
  pthread_t threads[THREADS];
  pthread_barrier_init(&freed, NULL, THREADS + 1);
  for (int t = 0; t < THREADS; ++t)
    pthread_create(&threads[t], NULL, fill, (void *)(size_t)(t + 1));
  pthread_barrier_wait(&freed);
  long after_free = resident_mb();
  sleep(wait);
  long after_wait = resident_mb();
  pthread_barrier_wait(&freed);
  for (int t = 0; t < THREADS; ++t)
    pthread_join(threads[t], NULL);
  printf("route_trim_case: resident %ld MB after the frees, %ld MB after %d s\n", after_free, after_wait, wait);
  return 0;
}
