// Record files
#pragma once

#include <fstream>
#include <string>
#include <vector>

namespace sinope {

// Reads blank-separated records after a format line, one a line
class RecordReader {
 public:
  RecordReader(const std::string& path, const std::string& format, const std::string& version = "1");

  bool next();
  const std::string& keyword() const { return tokens_.front(); }
  size_t fields() const { return tokens_.size() - 1; }
  const std::string& field(size_t index) const { return tokens_.at(index + 1); }
  double number(size_t index) const;
  double positive(size_t index) const;
  double non_negative(size_t index) const;
  int integer(size_t index) const;
  void expect(size_t count) const;
  void expect_at_least(size_t count) const;
  std::string rest(size_t index) const;
  int line() const { return line_; }
  const std::string& path() const { return path_; }
  [[noreturn]] void fail(const std::string& reason) const;
  [[noreturn]] void fail_at(int line, const std::string& reason) const;

 private:
  std::string path_;
  std::ifstream stream_;
  std::string text_;
  std::vector<std::string> tokens_;
  std::vector<size_t> starts_;
  int line_ = 0;
};

std::string fixed(double value, int decimals = 3);
std::string general(double value);

// Opens a file for writing or throws
std::ofstream open_output(const std::string& path);
void close_output(std::ofstream& stream, const std::string& path);

}  // namespace sinope
