// Threads, clock and random numbers
#pragma once

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <functional>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

#include "model.h"

struct Deadline {
  std::chrono::steady_clock::time_point start = std::chrono::steady_clock::now();
  double limit = 1e9;
  double elapsed() const {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  }
  bool passed() const { return elapsed() > limit; }
  void check() const {
    if (passed()) throw Failure("time limit of " + std::to_string((long)limit) + " s reached");
  }
};

// Runs body(index, thread) for every index; the result must not depend on which thread runs it
inline void parallel_for(int count, int threads, const std::function<void(int, int)>& body) {
  if (threads <= 1 || count <= 1) {
    for (int i = 0; i < count; i++) body(i, 0);
    return;
  }
  std::atomic<int> next{0};
  std::atomic<bool> failed{false};
  std::string message;
  std::mutex lock;
  auto worker = [&](int thread) {
    try {
      while (!failed) {
        int i = next++;
        if (i >= count) break;
        body(i, thread);
      }
    } catch (const std::exception& error) {
      std::lock_guard<std::mutex> guard(lock);
      if (!failed) message = error.what();
      failed = true;
    }
  };
  std::vector<std::thread> pool;
  int used = std::min(threads, count);
  for (int t = 1; t < used; t++) pool.emplace_back(worker, t);
  worker(0);
  for (auto& thread : pool) thread.join();
  if (failed) throw Failure(message);
}

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9e3779b97f4a7c15ull + 0x632be59bd9b4e019ull) {}
  uint64_t next() {
    uint64_t z = (state += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
  }
  int bit() { return (int)(next() >> 63); }
};

inline int lowest_lane(uint64_t mask) { return __builtin_ctzll(mask); }
inline int highest_lane(uint64_t mask) { return 63 - __builtin_clzll(mask); }
