#include <stdio.h>
#include <stdlib.h>

/* positions used by a target at symbol s with reach r, as a mask: nearest first, the lower
   position on a tie, each kept when it is within reach of the target and of every kept one */
static int used(int s, const int *p, int r) {
  int order[4] = {0, 1, 2, 3};
  int d[4];
  for (int i = 0; i < 4; i++) d[i] = abs(s - p[i]);
  for (int a = 0; a < 4; a++) {
    for (int b = a + 1; b < 4; b++) {
      int x = order[a], y = order[b];
      if (d[y] < d[x] || (d[y] == d[x] && y < x)) {
        order[a] = y;
        order[b] = x;
      }
    }
  }
  int mask = 0;
  for (int n = 0; n < 4; n++) {
    int i = order[n];
    int keep = d[i] <= r;
    for (int j = 0; j < 4; j++) {
      if ((mask >> j & 1) && abs(p[i] - p[j]) > r) keep = 0;
    }
    if (keep) mask |= 1 << i;
  }
  return mask;
}

/* time matrices of a design: a new one unless the target uses the last one's positions or none */
static int systems(int start, const int *p, int r) {
  int last = -1, count = 0;
  for (int t = 0; t < 14; t++) {
    int mask = used(start + t, p, r);
    if (last < 0 || (mask != last && mask != 0)) {
      count++;
      last = mask;
    }
  }
  return count;
}

int main(int argc, char **argv) {
  if (argc == 2) {
    /* one design a line: reach, start, four positions */
    int r, start, p[4];
    while (scanf("%d %d %d %d %d %d", &r, &start, &p[0], &p[1], &p[2], &p[3]) == 6) {
      printf("%d\n", systems(start, p, r));
    }
    return 0;
  }
  if (argc != 3) {
    fprintf(stderr, "usage: %s first_reach last_reach | %s -\n", argv[0], argv[0]);
    return 2;
  }
  long count[16] = {0};
  int p[4];
  for (int r = atoi(argv[1]); r <= atoi(argv[2]); r++) {
    for (p[0] = 0; p[0] < 32; p[0]++)
      for (p[1] = 0; p[1] < 32; p[1]++)
        for (p[2] = 0; p[2] < 32; p[2]++)
          for (p[3] = 0; p[3] < 32; p[3]++)
            for (int start = 0; start < 32; start++) count[systems(start, p, r)]++;
  }
  for (int n = 0; n < 16; n++) {
    if (count[n]) printf("%d %ld\n", n, count[n]);
  }
  return 0;
}
